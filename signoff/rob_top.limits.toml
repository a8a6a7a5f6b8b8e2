# rob_top: the top level of gumweed-rob, with the eight banks as hardened blocks

kind = "block"
kit = "asap7"

# Planned size is 30,000 cells of the top's own as placed; this is the ceiling, twice that
cells = 60000

[limits]
# The block's 3% static drop is shared: 1.5% at the top, 1.5% in each bank
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[timing]
# Crossings between ring_clk and clk, and the asynchronous resets
max_delay_ns = 0.8

# Core clock, 1.20 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Configuration ring, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Resolutions and kill in, tag allocation out (east edge)
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# Dispatch from rename (north edge); ready and entry numbers go back on the rename side
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

# Free return to rename, credits back from rename (north edge)
[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

# Commit records to the load-store unit (south edge)
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
output_pct = [0, 40]

# Configuration ring (west edge), 4 ns each way in both modes
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 7900

[[goal]]
figure = "bench_free_per_kcycle"
min = 7900

[[goal]]
figure = "bench_resolve_to_free_cycles"
max = 9

# Outline fixed at RTL freeze: eight bank outlines in four columns and two
# rows, channels of at most 12 um, die 312.336 x 267.840 um
[[goal]]
figure = "die_area_um2"
min = 83655.0
max = 83657.0
