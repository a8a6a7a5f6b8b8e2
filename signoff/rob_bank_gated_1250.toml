# rob_bank in release 1.2 at 1.25 GHz: the gated bank of rob_bank_gated,
# judged again at 800 ps

include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_gated.json"

# The constraints give the core clock CORE_PERIOD_PS; every other figure in
# them is the frozen revision's
[[mode]]
name = "func"
sdc = ["constraints/rob_bank.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[goal]]
figure = "period_ns"
max = 0.8

# The workload runs at the revision's clock, which power is judged at
[power]
workload = "test=workload +period_ns=0.8"

# Port budgets from the top's floorplan, as in the frozen revision: the
# wire and register figures behind them do not follow the clock
[[timing.port]]
name = ["wr_*", "take_*", "rst_n"]
input_ns = [0, 0.31]

[[timing.port]]
name = ["bc_*"]
input_ns = [0, 0.525]

[[timing.port]]
name = ["cand_*"]
output_ns = [0, 0.24]

# Scan ports: half the period at the top's pins, plus 70 ps of wire
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0, 0.47]
output_ns = [0, 0.47]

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

# Power at the workload at 800 ps, 20% below release 1.1's 25.46 mW at
# 1.25 GHz; an estimate on the register files' abstract model
[[goal]]
figure = "power_mw"
max = 20.3

# One gated layout serves both clocks, with the same table as at 1.20 GHz
[frozen]
start = "build/rob_bank/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the released routed bank: four clock gates added in free sites, no placed cell moved"

[files]
synth = "build/rob_bank_gated/synth.v"
def = "build/rob_bank/gated/final.def"
gds = "build/rob_bank/gated/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["cand_entry[0]", "cand_entry[6]"]
reason = "the even candidate's entry index is always even and the odd one's odd; the port carries the whole index as the interface gives it"
