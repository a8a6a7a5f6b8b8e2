# rob_bank: one of the eight bank partitions of gumweed-rob

kind = "block"
kit = "asap7"

# Planned size is 31,000 cells as placed; this is the ceiling, twice that
cells = 62000

[limits]
# The block's 3% static drop is shared: 1.5% in the bank, 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Static IR drop is judged at the slow corner with 2 mW for each SRAM
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0

# Core clock, 1.20 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets of a partition are derived from the top's floorplan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Outline fixed at RTL freeze: the 56% utilization outline at 1.5:1,
# die 62.100 x 92.880 um (core 61.668 x 92.340 um)
[[goal]]
figure = "die_area_um2"
min = 5767.0
max = 5768.5
