# rob_top at 1.25 GHz: the top after its timing ECO rounds, with the
# frozen banks

include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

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

# The frozen bank, signed off at 800 ps in rob_bank_1250. Its timing views
# are written at 800 ps because each view's minimum period follows the
# clock in the constraints (770.94586 ps at SS against 770.94580 ps in the
# 1.20 GHz view); every timing arc is the same.
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/rob_bank.lef"
gds = "build/rob_bank/final.gds"
lib = { SS = "build/rob_bank/rev1250/rob_bank_SS.lib", TT = "build/rob_bank/rev1250/rob_bank_TT.lib", FF = "build/rob_bank/rev1250/rob_bank_FF.lib" }
report = "build/signoff/rob_bank_1250/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# The round starts from the frozen routed top, and only sizes, buffers and
# threshold swaps may differ from it
[frozen]
start = "build/rob_top/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/eco$round/final.def"
gds = "build/rob_top/eco$round/final.gds"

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

# The workload runs at the revision's clock, which power is judged at. Each
# bank instance draws the power of rob_bank_1250's own run, so the banks'
# current follows the faster clock too.
[power]
workload = "test=workload +period_ns=0.8"
