#!/usr/bin/env python3
# Cells that read a tie cell, by unit

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

TIE_CELLS = ["sg13g2_tiehi", "sg13g2_tielo"]
MACROS = ["RM_IHPSG13_*"]
WIDE_NET = 32

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri"}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Split the text into words
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.ports = set()
        self.cells = {}
        self.assigns = []


def read_range(words, position):
    if words[position] != "[":
        return None, position
    high = int(words[position + 1])
    low = int(words[position + 3])
    if words[position + 2] != ":" or words[position + 4] != "]":
        fail(f"bad range near word {position}")
    return (high, low), position + 5


def bits_of(netlist, name, select):
    if select is not None:
        high, low = select
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    declared = netlist.ranges.get(name)
    if declared is None:
        return [(name, None)]
    return bits_of(netlist, name, declared)


# Read one expression of a pin or an assignment
def read_expression(netlist, words, position):
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = read_expression(netlist, words, position)
            bits.extend(part)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in word:
        width = int(word.split("'", 1)[0])
        return [("'const", None)] * width, position + 1
    if word.startswith("\\") or re.match(r"[A-Za-z_]", word):
        name = word
        position += 1
        if words[position] == "[":
            if words[position + 2] == "]":
                index = int(words[position + 1])
                return [(name, index)], position + 3
            select, position = read_range(words, position)
            return bits_of(netlist, name, select), position
        return bits_of(netlist, name, None), position
    fail(f"unexpected word {word!r} in an expression")


def read_netlist(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot read ({error})")
    words = tokens(text)
    if "module" not in words:
        fail(f"{path}: no module")
    if words.count("module") != 1:
        fail(f"{path}: {words.count('module')} modules, expected one flat module")
    if "endmodule" not in words:
        fail(f"{path}: no endmodule, the file is cut short")

    netlist = Netlist()
    position = words.index("module")
    netlist.module = words[position + 1]
    position = words.index(";", position) + 1
    end = words.index("endmodule")
    while position < end:
        word = words[position]

        # Read declarations
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            position += 1
            declared, position = read_range(words, position)
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position]
                    if declared:
                        netlist.ranges[name] = declared
                    if word in ("input", "output", "inout"):
                        netlist.ports.add(name)
                position += 1
            position += 1
            continue

        # Read assignments
        if word == "assign":
            target, position = read_expression(netlist, words, position + 1)
            if words[position] != "=":
                fail(f"{path}: assignment without '=' near {words[position]!r}")
            source, position = read_expression(netlist, words, position + 1)
            if words[position] != ";":
                fail(f"{path}: assignment not closed near {words[position]!r}")
            netlist.assigns.append((target, source))
            position += 1
            continue

        # Read one cell
        reference = word
        name = words[position + 1]
        if words[position + 2] != "(":
            fail(f"{path}: cell {name} of {reference} has no pin list")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] != ".":
                fail(f"{path}: cell {name}: pins must be connected by name")
            pin = words[position + 1]
            if words[position + 2] != "(":
                fail(f"{path}: cell {name} pin {pin} has no connection")
            if words[position + 3] == ")":
                bits, position = [], position + 4
            else:
                bits, position = read_expression(netlist, words, position + 3)
                if words[position] != ")":
                    fail(f"{path}: cell {name} pin {pin} not closed")
                position += 1
            pins[pin] = bits
            if words[position] == ",":
                position += 1
        if words[position + 1] != ";":
            fail(f"{path}: cell {name} not closed")
        netlist.cells[name.lstrip("\\")] = (reference, pins)
        position += 2
    if not netlist.cells:
        fail(f"{path}: no cells")
    return netlist


def matches(reference, patterns):
    return any(fnmatch.fnmatchcase(reference, pattern) for pattern in patterns)


# Name the unit of a cell from its path
def path_unit(name, depth):
    parts = name.split("$", 1)[0].split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


ANONYMOUS = re.compile(r"^_\d+_$")


def is_anonymous(name):
    return bool(ANONYMOUS.match(name.split(".")[-1]))


def main():
    parser = argparse.ArgumentParser(description="Count the cells that read a tie cell, by unit.")
    parser.add_argument("netlist", type=Path, help="flat structural Verilog netlist")
    parser.add_argument("--tie", action="append", help="tie cell name pattern (repeatable)")
    parser.add_argument("--macro", action="append", help="macro name pattern (repeatable)")
    parser.add_argument("--depth", type=int, default=1, help="path levels that name a unit")
    parser.add_argument("--list", type=Path, help="write every reader pin to this file")
    parser.add_argument("--max", type=int, help="fail if more logic cells than this read a tie")
    arguments = parser.parse_args()
    tie_patterns = arguments.tie or TIE_CELLS
    macro_patterns = arguments.macro or MACROS

    # Read the netlist
    netlist = read_netlist(arguments.netlist)
    print(f"tie readers: {arguments.netlist}: module {netlist.module}, {len(netlist.cells)} cells")

    # Find the tie nets
    tie_nets = {}
    for name, (reference, pins) in netlist.cells.items():
        if matches(reference, tie_patterns):
            outputs = [bit for bits in pins.values() for bit in bits]
            for bit in outputs:
                tie_nets[bit] = name
    ties = sorted({name for name in tie_nets.values()})
    print(f"tie readers: {len(ties)} tie cells drive {len(tie_nets)} nets")

    # Follow assignments that only rename a tie net
    changed = True
    while changed:
        changed = False
        for target, source in netlist.assigns:
            for target_bit, source_bit in zip(target, source):
                if source_bit in tie_nets and target_bit not in tie_nets:
                    tie_nets[target_bit] = tie_nets[source_bit]
                    changed = True

    # Index the nets of every cell
    readers_of_net = collections.defaultdict(list)
    for name, (reference, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            for bit in bits:
                readers_of_net[bit].append((name, pin))

    # Collect reader pins
    reader_pins = collections.defaultdict(list)
    for bit, tie in tie_nets.items():
        for name, pin in readers_of_net[bit]:
            if name == tie:
                continue
            reader_pins[name].append((pin, netlist.cells[tie][0]))
    port_readers = sorted({f"{bit[0]}[{bit[1]}]" if bit[1] is not None else bit[0]
                           for bit in tie_nets if bit[0] in netlist.ports})

    # Attribute each reader to a unit
    # A netlist written with paths names most made-up cells by their module.
    anonymous = [name for name in netlist.cells if is_anonymous(name)]
    with_path = sum(1 for name in anonymous if "." in name)
    named_paths = with_path * 2 > len(anonymous)
    mode = "cell paths" if named_paths else "nearest named cell"
    print(f"tie readers: units by {mode}")

    def nearest_unit(start):
        for bits in netlist.cells[start][1].values():
            if any(bit[0] in netlist.ports for bit in bits):
                return "(top)"
        seen = {start}
        frontier = [start]
        for _ in range(12):
            found = collections.Counter()
            following = []
            for name in frontier:
                for bits in netlist.cells[name][1].values():
                    for bit in bits:
                        if bit in tie_nets or bit[0] == "'const":
                            continue
                        neighbours = readers_of_net[bit]
                        if len(neighbours) > WIDE_NET:
                            continue
                        for other, _pin in neighbours:
                            if other in seen:
                                continue
                            seen.add(other)
                            unit = path_unit(other, arguments.depth)
                            if unit:
                                found[unit] += 1
                            else:
                                following.append(other)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                break
            frontier = following
        return "(unknown)"

    rows = collections.defaultdict(lambda: collections.Counter())
    kinds = collections.Counter()
    listing = []
    for name, pins in sorted(reader_pins.items()):
        reference = netlist.cells[name][0]
        if named_paths or not is_anonymous(name):
            unit = path_unit(name, arguments.depth) or "(top)"
        else:
            unit = nearest_unit(name)
        kind = "macro" if matches(reference, macro_patterns) else "logic"
        rows[unit][kind + " cells"] += 1
        rows[unit][kind + " pins"] += len(pins)
        if kind == "logic":
            kinds[reference] += 1
        for pin, tie_reference in pins:
            listing.append(f"{unit}\t{name}\t{reference}\t{pin}\t{tie_reference}")

    # Write the table
    columns = ["logic cells", "logic pins", "macro cells", "macro pins"]
    print(f"{'Unit':32s} " + " ".join(f"{column:>12s}" for column in columns))
    total = collections.Counter()
    for unit in sorted(rows):
        total.update(rows[unit])
        print(f"{unit:32s} " + " ".join(f"{rows[unit][column]:12d}" for column in columns))
    print(f"{'All':32s} " + " ".join(f"{total[column]:12d}" for column in columns))
    if kinds:
        print("tie readers: logic cells by type: " +
              ", ".join(f"{reference} {count}" for reference, count in kinds.most_common()))
    if port_readers:
        print(f"tie readers: output ports on a tie net: {' '.join(port_readers)}")
    if arguments.list:
        arguments.list.write_text("unit\tcell\ttype\tpin\ttie\n" + "\n".join(listing) + "\n")
        print(f"tie readers: {len(listing)} reader pins listed in {arguments.list}")
    print(f"tie readers: {total['logic cells']} logic cells and {total['macro cells']} macros read "
          f"a tie cell")

    if arguments.max is not None and total["logic cells"] > arguments.max:
        print(f"tie readers: FAIL {total['logic cells']} logic cells, at most {arguments.max}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"tie readers: FAIL {error}", file=sys.stderr)
        sys.exit(2)
