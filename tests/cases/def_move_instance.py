#!/usr/bin/env python3
# Copy of a DEF with one placed instance moved east by a distance in um
#
# def_move_instance.py IN OUT INSTANCE MICRONS

import re
import sys

source, target, instance, microns = sys.argv[1:5]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(float(microns) * units)), text)
if count != 1:
    sys.exit(f"def_move_instance: {instance} found {count} times")
open(target, "w").write(text)
print(f"def_move_instance: {instance} moved {microns} um east")
