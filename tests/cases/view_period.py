#!/usr/bin/env python3
"""Copy of a timing view with every minimum_period value set to a given figure in ps."""

import re
import sys

source, target, figure = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
pattern = re.compile(r'(timing_type\s*:\s*minimum_period\s*;.*?values\(")[^"]*("\);.*?values\(")[^"]*("\);)', re.S)
text, count = pattern.subn(lambda m: f'{m.group(1)}{figure:.5f}{m.group(2)}{figure:.5f}{m.group(3)}', text)
if count == 0:
    sys.exit('view_period: no minimum_period in the view')
open(target, 'w').write(text)
print(f'view_period: {count} minimum_period groups set to {figure:g} ps')
