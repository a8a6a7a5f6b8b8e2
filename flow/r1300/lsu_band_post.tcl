# After global placement of the 1.30 GHz top: the load-store output
# registers released for legalization (lsu_band.tcl), then the chains
# stitched as in the released top (LSU_BAND_NEXT_TCL)

lsu_band_release
source $::env(LSU_BAND_NEXT_TCL)
