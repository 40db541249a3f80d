#!/usr/bin/env python3
"""List the registers that a synthesis without the keep policy drops as constant or unread."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("record", help="register record of the synthesis (tab-separated)")
parser.add_argument("--removed", help="list of register bits that the ECO removes; each must be constant or unread")
arguments = parser.parse_args()

# Read the record
constants = {}
unread = set()
fates = defaultdict(int)
rows = 0
with open(arguments.record) as record:
    for number, line in enumerate(record, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"constants: line {number} of {arguments.record} has {len(fields)} fields, not 6")
        source, fate, _, _, _, detail = fields
        rows += 1
        fates[fate] += 1
        match = re.fullmatch(r"constant ([01])", detail)
        if fate == "removed" and match:
            constants[source] = match.group(1)
        elif fate == "removed" and detail == "unused":
            unread.add(source)
        elif fate == "removed" and detail.startswith("constant"):
            sys.exit(f"constants: line {number} has a constant that is not 0 or 1: {detail}")
if rows == 0:
    sys.exit(f"constants: {arguments.record} holds no register")
print(f"constants: {rows} register bits, " + ", ".join(f"{count} {fate}" for fate, count in sorted(fates.items())))

# Group the bits by register
groups = defaultdict(list)
for source, value in constants.items():
    path, _, leaf = re.sub(r"\[\d+\]$", "", source).rpartition(".")
    name = path + "." + re.sub(r"\[\d+\]", "[*]", leaf)
    groups[(name, value)].append(source)
for (name, value), bits in sorted(groups.items()):
    print(f"constant {value}: {len(bits):4d} bits of {name}")
print(f"constants: {len(constants)} bits in {len(groups)} registers, {len(unread)} bits unread")

# Check the ECO's list
if arguments.removed:
    with open(arguments.removed) as removed:
        names = [re.sub(r"\$_DFF\w*$", "", line.strip()) for line in removed if line.strip()]
    if not names:
        sys.exit(f"constants: {arguments.removed} lists no register")
    missing = [name for name in names if name not in constants and name not in unread]
    for name in missing[:10]:
        print(f"constants: FAIL {name} is removed but neither constant nor unread")
    high = [name for name in names if constants.get(name) == "1"]
    for name in high[:10]:
        print(f"constants: FAIL {name} is constant 1, but the ECO ties removed registers low")
    if missing or high:
        sys.exit(f"constants: {len(missing) + len(high)} removed register bits are not constant 0 or unread")
    count = sum(name in constants for name in names)
    print(f"constants: of the {len(names)} removed register bits, {count} are constant and {len(names) - count} unread")
