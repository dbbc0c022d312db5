"""Copy a netlist with the scan input of one scan flop tied low, a broken chain."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan input found in " + source)
open(target, "w").write(broken)
