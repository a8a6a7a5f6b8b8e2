#!/usr/bin/env python3
# Copy of a netlist with one pin of one instance reconnected: to NET, to the
# net on another pin of the same instance (=PIN), or to nothing
#
# netlist_cut.py IN OUT INSTANCE PIN [NET|=PIN]

import re
import sys

source, target, instance, pin = sys.argv[1:5]
wanted = sys.argv[5] if len(sys.argv) > 5 else ""
text = open(source).read()

name = re.escape(instance if not instance.startswith("\\") else instance + " ")
match = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit(f"netlist_cut: no instance {instance}")
body = match.group(1)
if wanted.startswith("="):
    wanted = re.search(r"\." + wanted[1:] + r"\(([^()]*)\)", body).group(1)
changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({wanted})", body)
if count != 1:
    sys.exit(f"netlist_cut: {instance} has no pin {pin}")
open(target, "w").write(text[:match.start(1)] + changed + text[match.end(1):])
print(f"netlist_cut: {instance}.{pin} now on '{wanted}'")
