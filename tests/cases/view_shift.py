#!/usr/bin/env python3
"""Copy of a timing view with the first table of one pin's timing moved by some ps."""

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.index(f'pin("{pin}")')
match = re.compile(r'values\("([^"]+)"').search(text, start)
if match is None:
    sys.exit(f"view_shift: no table after pin {pin}")
row = ",".join(f"{float(v) + shift:g}" for v in match.group(1).split(","))
open(target, "w").write(text[:match.start(1)] + row + text[match.end(1):])
print(f"view_shift: first row of the first table of {pin} moved by {shift} ps")
