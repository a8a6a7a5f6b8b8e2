# rob_top of release 1.4 at 1.20 GHz: the top's layout with the gated bank
# of rob_bank_gated in its eight places

include = "signoff/rob_top.limits.toml"
design = "designs/rob_top_gated.json"

# The constraint checks read the whole top in one timer session; beside
# another sign-off run they passed the default time-out of 60 minutes, so
# every tool's time-out is doubled
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

# The gated bank as signed off at 1.20 GHz, with a timing view for each
# corner; each instance draws that run's power
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/gated/rob_bank.lef"
gds = "build/rob_bank/gated/final.gds"
lib = { SS = "build/rob_bank/gated/rob_bank_SS.lib", TT = "build/rob_bank/gated/rob_bank_TT.lib", FF = "build/rob_bank/gated/rob_bank_FF.lib" }
report = "build/signoff/rob_bank_gated/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Power at the workload, 20% below release 1.1's 226.7 mW; an estimate on
# the register files' abstract model
[[goal]]
figure = "power_mw"
max = 181.3

# The top's DEF is the released top, the very file, so there is no [frozen]
# table: the sign-off command refuses a start that is the final layout
# itself. Only the bank's abstract, views and GDS are new.
[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/gated/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Both resets are asynchronous and reach only rob_reset_sync chains, one in
# each domain, so that the two halves of every ring crossing reset together.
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

# The ring crossings are four-phase handshakes: each request and acknowledge
# level goes through a two-flop rob_sync, and the data they carry is held
# until the other side has answered.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request*", "u_ring.clear_request*", "u_ring.status_request*", "u_ring.ring_up*",
        "u_ring.config_ack*", "u_ring.clear_ack*", "u_ring.status_ack*"]
reason = "request, acknowledge and reset-confirmation levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data*", "u_ring.status_core*"]
reason = "held while its request or acknowledge is raised, and loaded only behind the synchronized handshake"
