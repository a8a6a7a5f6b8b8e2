# rob_bank in release 1.3 at 1.30 GHz: release 1.2's gated bank after a
# timing ECO round at 769.2 ps (flow/r1300.mk)

include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_gated.json"

# The constraints give the core clock CORE_PERIOD_PS; every other figure in
# them is the released bank's. Scan shift stays at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/rob_bank.sdc"]
vars = { CORE_PERIOD_PS = "769.2" }

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.sdc"]
vars = { CORE_PERIOD_PS = "769.2" }

[[goal]]
figure = "period_ns"
max = 0.7692

# The workload runs at the bin's clock, which power is judged at. There is
# no power goal for this bin; the figure is an estimate on the register
# files' abstract model.
[power]
workload = "test=workload +period_ns=0.7692"

# Port budgets derived again at 769.2 ps. The 1.30 GHz top is laid out in
# the released floorplan, so each path between a top register and a bank
# register keeps its register, repeated wire and skew figures, which do not
# follow the clock: 55 clock-to-output, 40 first repeater, 185 north-band
# wire and 30 skew into wr_*, take_* and rst_n (310 ps); 55, 150 validation,
# 290 east-strip wire and 30 into bc_* (525 ps); 185 wire, 25 capture and 30
# skew out of cand_* (240 ps). Flat timing across both levels of the
# 1.30 GHz layouts times the real paths (runs/release-1.3.rst).
[[timing.port]]
name = ["wr_*", "take_*", "rst_n"]
input_ns = [0, 0.31]

[[timing.port]]
name = ["bc_*"]
input_ns = [0, 0.525]

[[timing.port]]
name = ["cand_*"]
output_ns = [0, 0.24]

# Scan ports: half of 769.2 ps at the top's pins, plus 70 ps of wire
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0, 0.4546]
output_ns = [0, 0.4546]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0, 5.07]
output_ns = [0, 5.07]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# The ECO round swaps thresholds, sizes and buffers in the routed gated
# bank; its pins, their order, the outline and the clock tree stay. Cells
# that repair resizes or adds are legalized, so placement is not kept.
[frozen]
start = "build/rob_bank/gated/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO on release 1.2's routed gated bank at 769.2 ps: threshold swaps, sizing and buffering; pins, outline and clock tree kept"

[files]
synth = "build/rob_bank_gated/synth.v"
def = "build/rob_bank/r1300/final.def"
gds = "build/rob_bank/r1300/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["cand_entry[0]", "cand_entry[6]"]
reason = "the even candidate's entry index is always even and the odd one's odd; the port carries the whole index as the interface gives it"
