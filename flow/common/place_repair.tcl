# Setup repair at placement, ahead of legalization

# The stock placement only repairs slew and load, which leaves long nets on
# chains of small buffers. Paths are repaired here for setup alone: hold
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
