#!/usr/bin/env python3
"""Copy of a Liberty model with the setup arc of one pin moved by a number of ps."""

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.index(f'    pin("{pin}") {{')
arc = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);\s*\}\s*'
                 r'fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)')
found = arc.search(text, start)
if not found or text.find("    pin(", start + 1) < found.start():
    sys.exit(f"model_fault: {pin} has no setup arc")
moved = (found[1] + f"{float(found[2]) + shift:.5f}" + found[3] + f"{float(found[4]) + shift:.5f}")
open(target, "w").write(text[:found.start()] + moved + text[found.end():])
print(f"model_fault: setup of {pin} moved by {shift} ps in {target}")
