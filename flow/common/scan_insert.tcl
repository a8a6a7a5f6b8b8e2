# Scan chains and the scan enable tree, once every cell has a place

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
