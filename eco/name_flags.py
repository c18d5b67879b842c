#!/usr/bin/env python3
"""Name the ECO's flag flops after their RTL registers"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="the ECO's list of changes")
parser.add_argument("--netlist", required=True, help="flat netlist of the ECO's layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read which spare flop holds which RTL register
# The list gives each flop taken as 'take NAME (CELL) ..., REGISTER'; the register is named as the
# patched RTL's synthesis names it.
names = {}
for line in open(args.changes):
    taken = re.match(r"take\s+(\S+)\s+\((SDFH\S+)\)\s+.*, (\w+)\s*$", line)
    if taken:
        names[taken.group(1)] = "\\u_output/%s$_SDFF_PP0_ " % taken.group(3)
if not names:
    sys.exit("name_flags: FAIL, %s names no flop taken" % args.changes)

# Rename the flops in a copy of the netlist, failing if one is not found exactly once
text = open(args.netlist).read()
for spare, register in sorted(names.items()):
    pattern = re.compile(r"(?<=\s)%s(?=\s+\()" % re.escape(spare))
    found = len(pattern.findall(text))
    if found != 1:
        sys.exit("name_flags: FAIL, %s is found %d times in %s" % (spare, found, args.netlist))
    text = pattern.sub(lambda match: register.rstrip(), text)
    print("name_flags: %s named %s" % (spare, register.strip()))
open(args.out, "w").write(text)
print("name_flags: %d flops named in %s" % (len(names), args.out))
