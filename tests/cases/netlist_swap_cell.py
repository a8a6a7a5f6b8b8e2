#!/usr/bin/env python3
# Copy of a netlist with the first instance of one cell (any threshold)
# changed to another cell with the same pins
#
# netlist_swap_cell.py IN OUT CELL NEW_CELL    e.g. AND2x2 OR2x2

import re
import sys

source, target, cell, new_cell = sys.argv[1:5]
text = open(source).read()

match = re.search(r"^(\s*)" + re.escape(cell) + r"(_ASAP7_75t_\w+)(\s+)(\S+)\s*\(", text, re.M)
if not match:
    sys.exit(f"netlist_swap_cell: no instance of {cell}")
changed = match.group(1) + new_cell + match.group(2) + match.group(3)
text = text[:match.start()] + changed + text[match.start(4):]
open(target, "w").write(text)
print(f"netlist_swap_cell: {match.group(4)} is now {new_cell}{match.group(2)}")
