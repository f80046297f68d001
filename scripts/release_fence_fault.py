#!/usr/bin/env python3
"""Copy of release_engine without its eviction fence

Usage: release_fence_fault.py IN OUT

The copy ties fence_wait low, so an eviction's spill and record writes no longer wait for the release FIFO.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

pattern = re.compile(r'^(\s*assign fence_wait = ).*?;$', re.M | re.S)
if len(pattern.findall(text)) != 1:
    sys.exit('release_fence_fault: no single assignment of fence_wait in ' + source)
open(target, 'w').write(pattern.sub(r"\g<1>1'b0;", text))
print('release_fence_fault: ' + target + ' has fence_wait tied low')
