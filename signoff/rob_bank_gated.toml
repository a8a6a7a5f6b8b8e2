# rob_bank in release 1.2: the released bank with clock gates on its
# register files' port clocks, added by a functional ECO (flow/gated.mk)

include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank_gated.json"

[[mode]]
name = "func"
sdc = ["constraints/rob_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.sdc"]

# Port budgets from the top's floorplan: a top register, a repeated wire and
# a bank register on every path, with the broadcast validated ahead of its wire
[[timing.port]]
name = ["wr_*", "take_*", "rst_n"]
input_ns = [0, 0.31]

[[timing.port]]
name = ["bc_*"]
input_ns = [0, 0.525]

[[timing.port]]
name = ["cand_*"]
output_ns = [0, 0.24]

# Scan ports go straight to the top's pins: half the period there, plus the
# wire from the bank's scan pins to the nearest top edge (70 ps)
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0, 0.48]
output_ns = [0, 0.48]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0, 5.07]
output_ns = [0, 5.07]

# The kit's model of the register file has other ports, so the project's own
# model stands in for it. Its Liberty view is typical only.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Power at the workload, 20% below release 1.1's 24.6 mW; it rests on the
# register files' abstract model, so it is an estimate
[[goal]]
figure = "power_mw"
max = 19.6

# The ECO adds the four gates and changes no placed cell. The logic and the
# clock tree are not kept: the gates are new logic on the macros' clock
# pins, by design.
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
