#!/usr/bin/env python3
"""One spare cell moved and one resized"""

import os
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/squaring_engine.def"

print("spare_moved: reading %s" % DEF)
text = open(DEF).read()

# Move one spare NAND one site east
moved = re.compile(r"(- spare_c3_r2_nand2x1_0 \S+ \+ FIXED \( )(\d+)( \d+ \))")
if not moved.search(text):
    raise SystemExit("spare_moved: spare_c3_r2_nand2x1_0 is not in the DEF")
text = moved.sub(lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), text, 1)

# Resize one spare inverter
resized = re.compile(r"(- spare_c3_r2_invx1_0 )INVx1_ASAP7_75t_L")
if not resized.search(text):
    raise SystemExit("spare_moved: spare_c3_r2_invx1_0 is not an INVx1 in the DEF")
text = resized.sub(r"\1INVx2_ASAP7_75t_L", text, 1)

# Write the damaged layout in place
open(DEF + ".new", "w").write(text)
os.replace(DEF + ".new", DEF)
print("spare_moved: spare_c3_r2_nand2x1_0 moved by one site, spare_c3_r2_invx1_0 resized to INVx2")
