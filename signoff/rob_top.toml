# rob_top: the top level of gumweed-rob, with the eight banks hardened

include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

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

# The bank as laid out and signed off at its own level, with a timing view
# for each corner.
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/rob_bank.lef"
gds = "build/rob_bank/final.gds"
lib = { SS = "build/rob_bank/rob_bank_SS.lib", TT = "build/rob_bank/rob_bank_TT.lib", FF = "build/rob_bank/rob_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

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

# Each bank instance draws its own whole sign-off run's power at the
# workload (24.6 mW, of which 17.2 mW in its two SRAMs, run of 2026-12-20 on
# commit f7be74e), so the top's straps carry the banks' current as well as
# its own cells'.
[power]
macro_mw.rob_bank = 24.6
