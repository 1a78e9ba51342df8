#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("nets", help="file whose first column names the nets to drop")
parser.add_argument("output")
args = parser.parse_args()

wanted = set()
with open(args.nets) as stream:
    for line in stream:
        if line.strip():
            wanted.add(line.split("\t")[0].strip())

names = {}
dropped = set()
skipping = False
in_map = False
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
        if line.startswith("*D_NET"):
            key = line.split()[1]
            name = names.get(key, key.replace("\\", ""))
            skipping = name in wanted
            if skipping:
                dropped.add(name)
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

missing = sorted(wanted - dropped)
print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} nets left out of {args.output}")
for name in missing:
    print(f"spef_drop_nets: {name} is not in {args.spef}")
if not names:
    print(f"spef_drop_nets: FAIL, {args.spef} has no name map")
    sys.exit(1)
