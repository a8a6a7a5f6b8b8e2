# rob_top in release 1.3 at 1.30 GHz: the top synthesized again at 769.2 ps
# from release 1.2's RTL and laid out again in the released floorplan, with
# the 1.30 GHz bank of rob_bank_1300 in its eight places (flow/r1300.mk)

include = "signoff/rob_top.limits.toml"
design = "designs/rob_top_gated.json"

# The constraint checks read the whole top in one timer session; beside
# another sign-off run they passed the default time-out of 60 minutes, so
# every tool's time-out is doubled
patience = 6

# The top's flow variant (R1300_VARIANT in flow/r1300.mk); -D variant=NAME
# judges a trial laid out beside it
[vars]
variant = "r1300"

# The constraints give the core clock CORE_PERIOD_PS; the port budgets in
# them are shares of it, and the crossings' bound is the core period where
# that is under 800 ps. Scan shift stays at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]
vars = { CORE_PERIOD_PS = "769.2" }

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]
vars = { CORE_PERIOD_PS = "769.2" }

[[goal]]
figure = "period_ns"
max = 0.7692

# The 1.30 GHz bank as signed off in rob_bank_1300, with views written at
# 769.2 ps; each instance draws that run's power
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/r1300/rob_bank.lef"
gds = "build/rob_bank/r1300/final.gds"
lib = { SS = "build/rob_bank/r1300/rob_bank_SS.lib", TT = "build/rob_bank/r1300/rob_bank_TT.lib", FF = "build/rob_bank/r1300/rob_bank_FF.lib" }
report = "build/signoff/rob_bank_1300/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Pins, their order and the outline are the released 1.20 GHz top's. The
# netlist is synthesized again at 769.2 ps and placed, clocked and routed
# again, so logic, placement and the clock tree are new and not kept.
[frozen]
start = "build/rob_top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "new stepping of the top at 769.2 ps in the released floorplan: synthesis, placement, clock tree and routing are new"

[files]
synth = "build/rob_top_1300/synth.v"
def = "build/rob_top/$variant/final.def"
gds = "build/rob_top/$variant/final.gds"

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

# The workload runs at the bin's clock, which power is judged at. There is
# no power goal for this bin; the figure is an estimate on the register
# files' abstract model.
[power]
workload = "test=workload +period_ns=0.7692"
