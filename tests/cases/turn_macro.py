#!/usr/bin/env python3
"""Copy a placed DEF with its first memory macro turned, so that its pin edge faces west."""

import re
import sys

# mirrored in x: the pin edge moves to the other side, the outline stays in place
TURNED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s+- \S+ fake\w+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)", re.M)
match = pattern.search(text)
if match is None:
    sys.exit(f"turn_macro: no memory macro in {source}")
text = text[:match.start(2)] + TURNED[match.group(2)] + text[match.end(2):]
open(target, "w").write(text)
print(f"turned {match.group(0).split()[1]} from {match.group(2)} to {TURNED[match.group(2)]}")
