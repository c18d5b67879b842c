#!/usr/bin/env python3
"""Splice the ECO's routed nets into the edited layout"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF after the netlist changes, the changed nets unrouted")
parser.add_argument("--scratch", required=True, help="DEF of the scratch session with the changed nets routed")
parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# Split a DEF's NETS section into its entries, by name
def net_entries(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        sys.exit("eco splice: %s has no NETS section" % path)
    entries = re.split(r"(?m)^(?=    - )", section.group(2))
    named = {}
    for entry in entries:
        if not entry.strip():
            continue
        name = entry.split()[1]
        named[name] = entry
    if len(named) != int(section.group(1)):
        sys.exit("eco splice: %s gives %s nets and holds %d" % (path, section.group(1), len(named)))
    return section, entries, named


edited_text = open(args.edited).read()
scratch_text = open(args.scratch).read()
names = [line.strip() for line in open(args.nets) if line.strip()]
section, entries, edited = net_entries(edited_text, args.edited)
_, _, scratch = net_entries(scratch_text, args.scratch)
print("eco splice: %d nets in the edited layout, %d routed in the scratch session, %d to splice" % (len(edited), len(scratch), len(names)))


# Connections of an entry, without its wiring
def connections(entry):
    return re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])


# Replace each changed net's entry, whose connections must agree
spliced = 0
replaced = []
for entry in entries:
    name = entry.split()[1] if entry.strip() else None
    if name in names:
        if name not in scratch:
            sys.exit("eco splice: %s is not a routed net of the scratch session" % name)
        if sorted(connections(scratch[name])) != sorted(connections(entry)):
            sys.exit("eco splice: %s connects other pins in the scratch session" % name)
        if "+ ROUTED" in entry:
            sys.exit("eco splice: %s still has wires in the edited layout" % name)
        replaced.append(scratch[name])
        spliced += 1
    else:
        replaced.append(entry)
if spliced != len(names):
    sys.exit("eco splice: %d of %d nets found in the edited layout" % (spliced, len(names)))

text = edited_text[:section.start(2)] + "".join(replaced) + edited_text[section.end(2):]
open(args.out, "w").write(text)
print("eco splice: %d nets spliced into %s" % (spliced, args.out))
