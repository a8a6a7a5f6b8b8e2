# rob_top of release 1.4 at 1.25 GHz: the top after its timing ECO rounds,
# with the gated bank of rob_bank_gated_1250 in its eight places
include = "signoff/rob_top.limits.toml"
design = "designs/rob_top_gated.json"

# The constraint checks read the whole top in one timer session; beside
# another sign-off run they passed the default time-out of 60 minutes, so
# every tool's time-out is doubled
patience = 6

# The top's last ECO round (ECO_ROUNDS in flow/eco.mk); -D round=N judges another
[vars]
round = "2"

# The constraints give the core clock CORE_PERIOD_PS; the port budgets in
# them are shares of it
[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[goal]]
figure = "period_ns"
max = 0.8

# The gated bank as signed off at 800 ps, with views written at that clock;
# each instance draws that run's power. Its GDS is the one file that both
# gated bank runs judge, which the levels check asks for.
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/gated/rev1250/rob_bank.lef"
gds = "build/rob_bank/gated/final.gds"
lib = { SS = "build/rob_bank/gated/rev1250/rob_bank_SS.lib", TT = "build/rob_bank/gated/rev1250/rob_bank_TT.lib", FF = "build/rob_bank/gated/rev1250/rob_bank_FF.lib" }
report = "build/signoff/rob_bank_gated_1250/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Power at the workload at 800 ps, 20% below release 1.1's 234.8 mW at
# 1.25 GHz; an estimate on the register files' abstract model
[[goal]]
figure = "power_mw"
max = 187.8

# The top's DEF is its last ECO round, the very file, so there
# is no [frozen] table: the sign-off command refuses a start that is the
# final layout itself. Only the bank's abstract, views and GDS are new.
[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/eco$round/final.def"
gds = "build/rob_top/gated1250/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Resets and ring crossings as in the frozen revision
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two stages on each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive during scan shift; the synchronizer stages are on no chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.clear_request*", "u_ring.status_request*", "u_ring.ring_up*",
        "u_ring.config_ack*", "u_ring.clear_ack*", "u_ring.status_ack*"]
reason = "request, acknowledge and reset-confirmation levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data*", "u_ring.status_core*"]
reason = "held while its request or acknowledge is raised, and loaded only behind the synchronized handshake"

# The workload runs at the revision's clock, which power is judged at
[power]
workload = "test=workload +period_ns=0.8"
