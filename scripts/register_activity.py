#!/usr/bin/env python3
# Register activity and power by unit

import argparse
import collections
import math
import re
import sys
from pathlib import Path

DUT_SCOPE = "chubut_ddc_tb.dut"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    return path.read_text()


# Strip the synthesis suffix and bit indices
def group_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


# Sign-off inputs

def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: expected the header '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{path}:{number}: a power figure is not finite")
        instances[fields[0]] = (fields[1], watts[3])
    return instances


def read_clocks(path):
    sequential, tree, clocks = [], [], {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            (sequential if match[1] == "sequential" else tree).append(match[2])
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks[match[1]] = (float(match[2]), int(match[3]))
        elif line.strip() and line != "SCRIPT FINISHED":
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not clocks:
        fail(f"{path}: no CLOCK line")
    return sequential, tree, clocks


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # Stop at the loop that applies the table
        if line.startswith("foreach "):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path}:{number}: a rate or duty is not a number")
    else:
        fail(f"{path}: the table ends without its foreach loop, so the file is cut short")
    return activity


def liberty_files(power):
    text = read_text(power / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{power / 'power.tcl'}: no list of Liberty files")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match[1])]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    cells, stack = {}, []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|direction\s*:\s*"?(\w+)', text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"')))
            if match[1] == "cell":
                cells[stack[-1][1]] = {}
        elif match[3]:
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif stack and stack[-1][0] in ("pin", "bus"):
            cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
            if cell is not None:
                cells[cell][stack[-1][1].split("[", 1)[0]] = match[4]
    return cells


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances, aliases = {}, []
    for statement in re.split(r";", text):
        statement = statement.strip()
        if match := re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement):
            aliases.append((match[1].lstrip("\\"), match[2].lstrip("\\")))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(\s*\.", statement)
        if not match or match[1] in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]+|\{[^}]*\})?\s*\)", statement):
            if pin[2] and not pin[2].startswith("{"):
                pins[pin[1]] = pin[2].strip().lstrip("\\")
        instances[match[2].lstrip("\\")] = (match[1], pins)
    if not instances:
        fail(f"{path}: no instance found")
    return instances, aliases


# Trace each clock from its source through the tree cells to its sinks
def clock_trees(netlist, aliases, cells, tree, sequential, clocks):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        directions = cells.get(cell, {})
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                loads[root(net)].append((name, pin))

    tree, sequential = set(tree), set(sequential)
    members, sinks, stray = {}, {}, collections.Counter()
    for clock in clocks:
        start = clock.split("/")
        if len(start) == 2 and start[0] in netlist:
            start_net = netlist[start[0]][1].get(start[1])
        else:
            start_net = clock
        seen, found, queue = set(), set(), [root(start_net)] if start_net else []
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                if name in tree:
                    if name in seen:
                        continue
                    seen.add(name)
                    cell, pins = netlist[name]
                    queue += [root(out) for out_pin, out in pins.items() if cells.get(cell, {}).get(out_pin) == "output"]
                elif name in sequential:
                    found.add(name)
                else:
                    stray[clock] += 1
        members[clock], sinks[clock] = seen, found
    return members, sinks, stray


# Trace set-up

def write_trace_setup(signoff, folder):
    power = signoff / "power"
    sequential, _, clocks = read_clocks(power / "clocks.log")
    instances = read_instances(power / "instances.tsv")
    cells = {}
    for path in liberty_files(power):
        cells |= read_liberty(path)
    macros = macro_cells(power)
    if missing := [name for name in sequential if name not in instances]:
        fail(f"{len(missing)} registers of clocks.log are not in instances.tsv, such as {missing[0]}")
    folder.mkdir(parents=True, exist_ok=True)

    # List every register group and macro input
    lines = ["`verilator_config", f'tracing_off -scope "{DUT_SCOPE.split(".")[0]}.*"']
    lines += [f'tracing_on -scope "{DUT_SCOPE}.{clock}"' for clock in clocks if "/" not in clock]
    registers = [name for name in sequential if instances[name][0] not in macros]
    for group in sorted({group_name(name) for name in registers if "." in name}):
        pattern = re.sub(r"\[\d+\]", "*", group)
        lines.append(f'tracing_on -scope "{DUT_SCOPE}.{pattern}"')
        lines.append(f'tracing_on -scope "{DUT_SCOPE}.{pattern}.*"')
    for name in sorted(name for name in sequential if instances.get(name, ("",))[0] in macros):
        cell = instances[name][0]
        for pin, direction in sorted(cells.get(cell, {}).items()):
            if direction == "input":
                lines.append(f'tracing_on -scope "{DUT_SCOPE}.{name}.{pin}"')
    (folder / "registers.vlt").write_text("\n".join(lines) + "\n")

    (folder / "trace_registers.sv").write_text(
        "// Register trace of the block\n\n"
        "module trace_registers;\n\n"
        "  initial begin\n"
        '    $dumpfile("registers.vcd");\n'
        f"    $dumpvars(0, {DUT_SCOPE});\n"
        "  end\n\n"
        "endmodule\n\n"
        f"bind {DUT_SCOPE.split('.')[0]} trace_registers u_trace_registers ();\n")
    print(f"register_activity: wrote {folder / 'registers.vlt'} ({len(lines) - 2} trace scopes) and {folder / 'trace_registers.sv'}")


def macro_cells(power):
    cells = set()
    for path in sorted(power.glob("macro*.lib")):
        cells |= set(read_liberty(path))
    return cells


# RTL trace

def read_trace(path, clock_of_group, main_clock, groups, macro_pins):
    if not path.is_file():
        fail(f"{path}: no such file")
    prefix = DUT_SCOPE.split(".")
    scopes, vars_by_id = [], collections.defaultdict(list)
    clock_ids, group_ids, pin_ids = {}, collections.defaultdict(set), {}

    with path.open() as trace:
        number = 0
        for number, line in enumerate(trace, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "$scope" and len(words) == 4:
                scopes.append(words[2])
            elif keyword == "$upscope":
                scopes.pop()
            elif keyword == "$var":
                if words[-1] != "$end" or len(words) < 6:
                    fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
                identifier, reference = words[3], words[4]
                if scopes[:len(prefix)] == prefix:
                    vars_by_id[identifier].append(".".join(scopes[len(prefix):] + [reference]))
            elif keyword == "$enddefinitions":
                break
            elif keyword in ("$timescale", "$date", "$version", "$comment") and words[-1] == "$end":
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
        else:
            fail(f"{path}: no $enddefinitions")

        # Map trace variables to clocks, groups and macro pins
        for identifier, names in vars_by_id.items():
            for name in names:
                if name in clock_of_group.values() or name == main_clock:
                    clock_ids[identifier] = name
                base = re.sub(r"(\[\d+\])+$", "", name)
                if base in groups:
                    group_ids[identifier].add(base)
                    continue
                scope, _, leaf = base.rpartition(".")
                if scope in groups and leaf in groups[scope]:
                    group_ids[identifier].add(scope)
                if base in macro_pins:
                    pin_ids[identifier] = base
        traced = {group for names in group_ids.values() for group in names}

        # Count changes per clock cycle
        edges = collections.Counter()
        changed = collections.Counter()
        last_cycle = {}
        high = collections.Counter()
        values = {}
        pending = []
        time = None

        # Take a time step's clock edges before its other changes, since a register changes in the step of its edge
        def settle():
            for identifier, value in pending:
                if identifier in clock_ids and value == "1" and values.get(identifier) == "0":
                    edges[clock_ids[identifier]] += 1
                    if clock_ids[identifier] == main_clock:
                        for pin_id, pin in pin_ids.items():
                            if values.get(pin_id) == "1":
                                high[pin] += 1
            for identifier, value in pending:
                old = values.get(identifier)
                values[identifier] = value
                if identifier in group_ids and old is not None and old != value:
                    for group in group_ids[identifier]:
                        cycle = edges[clock_of_group[group]]
                        if cycle and last_cycle.get(group) != cycle:
                            last_cycle[group] = cycle
                            changed[group] += 1
            pending.clear()

        keep = set(clock_ids) | set(group_ids) | set(pin_ids)
        for number, line in enumerate(trace, number + 1):
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                settle()
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line[:80]}'")
            elif first in "01xzXZ":
                identifier = line[1:]
                if identifier in keep:
                    pending.append((identifier, first.lower()))
            elif first in "bB":
                value, _, identifier = line[1:].partition(" ")
                if not identifier:
                    fail(f"{path}:{number}: cannot parse '{line[:80]}'")
                if identifier in keep:
                    pending.append((identifier, value.lower().lstrip("0") or "0"))
            elif first in "rR":
                continue
            elif line in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end") or re.fullmatch(r"\$comment .* \$end", line):
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        settle()
    if time is None:
        fail(f"{path}: no time step")
    return edges, changed, high, traced


# Table

def build(args):
    signoff = Path(args.signoff)
    power, activity_folder = signoff / "power", signoff / "activity"

    # Read the sign-off run
    instances = read_instances(power / "instances.tsv")
    sequential, tree, clocks = read_clocks(power / "clocks.log")
    activity = read_activity(activity_folder / "activity.tcl")
    cells = {}
    for path in liberty_files(power):
        cells |= read_liberty(path)
    macros = macro_cells(power)
    netlist, aliases = read_netlist(signoff / "layout" / "final.v")
    print(f"register_activity: {len(instances)} instances, {len(sequential)} sequential, {len(tree)} clock tree, {len(clocks)} clocks")

    missing = [name for name in sequential + tree if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of clocks.log are not in instances.tsv, such as {missing[0]}")

    # Trace the clock trees
    members, sinks, stray = clock_trees(netlist, aliases, cells, tree, sequential, clocks)
    owners = collections.defaultdict(list)
    for clock, names in members.items():
        for name in names:
            owners[name].append(clock)
    orphans = [name for name in tree if name not in owners]
    clock_of = {}
    for clock, names in sinks.items():
        for name in names:
            clock_of[name] = clock
    unclocked = [name for name in sequential if name not in clock_of]
    tree_watts = collections.Counter()
    for name, clocks_here in owners.items():
        for clock in clocks_here:
            tree_watts[clock] += instances[name][1] / len(clocks_here)
    per_sink = {clock: tree_watts[clock] / len(sinks[clock]) if sinks[clock] else 0.0 for clock in clocks}
    for clock, (period, count) in clocks.items():
        print(f"register_activity: {clock}: {len(members[clock])} tree cells, {tree_watts[clock] * 1e3:.2f} mW, "
              f"{len(sinks[clock])} sinks traced ({count} in clocks.log)")
        if len(sinks[clock]) != count:
            fail(f"{clock}: the trace finds {len(sinks[clock])} sinks, clocks.log counts {count}")
    if orphans or unclocked:
        fail(f"{len(orphans)} clock-tree cells and {len(unclocked)} registers are on no traced clock")
    for clock, count in stray.items():
        print(f"register_activity: {clock} also reaches {count} pins of logic that is neither tree nor register")

    # Group the registers and macros
    macro_names = [name for name in sequential if instances[name][0] in macros]
    registers = [name for name in sequential if instances[name][0] not in macros]
    groups = collections.defaultdict(list)
    for name in registers:
        groups[group_name(name)].append(name)
    group_clock = {}
    for group, names in groups.items():
        group_clock[group] = collections.Counter(clock_of[name] for name in names).most_common(1)[0][0]
    outputs = {group: {pin for name in names for pin, direction in cells.get(instances[name][0], {}).items() if direction == "output"}
               for group, names in groups.items()}

    # Count loads in the RTL trace
    main_clock = max(clocks, key=lambda clock: clocks[clock][1])
    enable_pins = {f"{name}.{pin}": name for name in macro_names for pin in args.sram_pins.split(",")}
    edges, changed, high, traced = read_trace(Path(args.trace), group_clock, main_clock, outputs, enable_pins)
    print(f"register_activity: trace {args.trace}: " + ", ".join(f"{clock} {edges[clock]} cycles" for clock in clocks if edges[clock]))
    if not edges[main_clock]:
        fail(f"{args.trace}: {main_clock} never rises")
    unmatched = sorted(group for group in groups if group not in traced)
    if len(unmatched) > args.max_unmatched:
        fail(f"{len(unmatched)} register groups are not in the trace (at most {args.max_unmatched}), such as {', '.join(unmatched[:5])}")

    # Sum power per group
    rows = []
    for group, names in groups.items():
        clock = group_clock[group]
        cycles = edges[clock]
        load = changed[group] / cycles if group in traced and cycles else None
        rows.append({"unit": unit_of(group), "group": group, "clock": clock, "registers": len(names), "load": load,
                     "sequential": sum(instances[name][1] for name in names) * 1e3,
                     "tree": sum(per_sink[clock_of[name]] for name in names) * 1e3})
    register_power = sum(row["sequential"] + row["tree"] for row in rows)

    units = collections.defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)

    def merged(unit_rows, label):
        count = sum(row["registers"] for row in unit_rows)
        weighted = [(row["load"], row["registers"]) for row in unit_rows if row["load"] is not None]
        weight = sum(count for _, count in weighted)
        clocks_here = sorted({row["clock"] for row in unit_rows})
        return {"unit": unit_rows[0]["unit"], "group": label, "clock": ", ".join(clocks_here), "registers": count,
                "load": sum(load * count for load, count in weighted) / weight if weight else None,
                "sequential": sum(row["sequential"] for row in unit_rows), "tree": sum(row["tree"] for row in unit_rows)}

    def power_of(row):
        return row["sequential"] + row["tree"]

    order = sorted(units, key=lambda unit: -sum(power_of(row) for row in units[unit]))
    table, subtotals = [], []
    for unit in order:
        unit_rows = sorted(units[unit], key=lambda row: -power_of(row))
        large = [row for row in unit_rows if row["registers"] >= args.merge_below]
        small = [row for row in unit_rows if row["registers"] < args.merge_below]
        table += large
        if len(small) == 1:
            table += small
        elif small:
            table.append(merged(small, f"other registers of {unit} ({len(small)} groups)"))
        subtotal = merged(unit_rows, f"**{unit} subtotal**")
        table.append(subtotal)
        subtotals.append(subtotal)
    total = merged(rows, "**all registers**")

    # Describe each SRAM bank
    banks = []
    enable = args.sram_pins.split(",")[0]
    for name in sorted(macro_names):
        duty = activity.get(f"{name}.{enable}") or driver_activity(netlist, cells, activity, netlist[name][1].get(enable))
        if duty is None:
            fail(f"activity.tcl has no activity for {name}.{enable} nor for the net that drives it")
        banks.append({"name": name, "macro": instances[name][1] * 1e3, "tree": per_sink[clock_of[name]] * 1e3,
                      "duty": duty[1], "pins": {key.rsplit(".", 1)[1]: high[key] / edges[main_clock]
                                                for key in enable_pins if enable_pins[key] == name}})

    # Sign-off groups
    group_of = {name: "combinational" for name in instances}
    group_of |= {name: "sequential" for name in sequential} | {name: "clock tree" for name in tree} | {name: "SRAM macros" for name in macro_names}
    parts = collections.Counter()
    for name, (_, watts) in instances.items():
        parts[group_of[name]] += watts * 1e3

    write_table(Path(args.output), table, total, register_power, banks, parts, unmatched, groups, group_clock, clocks, edges, main_clock, args)
    print_summary(subtotals, total, banks, parts)


def driver_activity(netlist, cells, activity, net):
    if net is None:
        return None
    if net in activity:
        return activity[net]
    for name, (cell_name, pins) in netlist.items():
        for pin, pin_net in pins.items():
            if pin_net == net and cells.get(cell_name, {}).get(pin) == "output":
                return activity.get(f"{name}.{pin}")
    return None


def cell(value, digits=2):
    return "" if value is None else f"{value:.{digits}f}"


def write_table(path, table, total, register_power, banks, parts, unmatched, groups, group_clock, clocks, edges, main_clock, args):
    def share(row):
        return cell(100 * (row["sequential"] + row["tree"]) / register_power, 1)

    def load(row):
        return "not traced" if row["load"] is None else f"{row['load']:.3f}"

    lines = [".. Generated by scripts/register_activity.py from a sign-off run's power and activity and the",
             "   testbench's workload run. Do not edit by hand.", "",
             args.title, "=" * len(args.title), ""]
    lines += [f".. list-table:: Registers by unit and group on the workload run. The clock-tree column shares the power of each "
              f"clock's tree cells equally among that clock's sinks. The load fraction counts the cycles of the group's own clock "
              f"in which any of its registers changes, so axi_clk and lane clock groups are counted against their own cycles.",
              "   :header-rows: 1", "",
              "   * - Unit or group", "     - Clock", "     - Registers", "     - Load fraction", "     - Sequential (mW)",
              "     - Clock tree (mW)", "     - Share of sequential and clock (%)"]
    for row in table + [total]:
        lines += [f"   * - {row['group']}", f"     - {row['clock']}", f"     - {row['registers']}", f"     - {load(row)}",
                  f"     - {cell(row['sequential'])}", f"     - {cell(row['tree'])}", f"     - {share(row)}"]
    lines += ["", f"The share is taken of {register_power:.2f} mW, the registers' own power plus the clock tree's. "
              f"The trace holds {edges[main_clock]} {main_clock} cycles. Groups of fewer than {args.merge_below} registers "
              "are merged into one line per unit.", ""]

    pins = args.sram_pins.split(",")
    lines += [f".. list-table:: SRAM banks. The {pins[0]} duty is the netlist activity of the macro pin, and the RTL columns give "
              f"the fraction of {main_clock} cycles in which each pin is high at the clock edge.",
              "   :header-rows: 1", "", "   * - Bank", "     - Macro (mW)", "     - Clock tree (mW)", f"     - {pins[0]} duty (netlist)"]
    lines += [f"     - {pin} (RTL)" for pin in pins]
    for bank in banks:
        lines += [f"   * - {bank['name']}", f"     - {cell(bank['macro'])}", f"     - {cell(bank['tree'], 3)}", f"     - {bank['duty']:.3f}"]
        lines += [f"     - {bank['pins'][pin]:.3f}" for pin in pins]
    lines += [""]

    lines += [".. list-table:: Block power by sign-off group. Registers and macros are both sequential to the timer, so the "
              "macros are taken out of the sequential group here.",
              "   :header-rows: 1", "", "   * - Group", "     - Power (mW)"]
    for part in ("sequential", "clock tree", "SRAM macros", "combinational"):
        lines += [f"   * - {part}", f"     - {cell(parts[part])}"]
    lines += ["   * - total", f"     - {cell(sum(parts.values()))}", ""]

    if unmatched:
        lines += ["Register groups of the netlist that the RTL trace does not hold are listed below with their register count "
                  "and clock.", ""]
        lines += [f"- {group} ({len(groups[group])} registers, {group_clock[group]})" for group in unmatched]
        lines += [""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    print(f"register_activity: wrote {path}")


def print_summary(subtotals, total, banks, parts):
    print(f"{'unit':<22}{'registers':>10}{'load':>8}{'seq mW':>9}{'clock mW':>10}")
    for row in subtotals + [total]:
        label = row["group"].strip("*").replace(" subtotal", "")
        print(f"{label:<22}{row['registers']:>10}{cell(row['load'], 3):>8}{row['sequential']:>9.2f}{row['tree']:>10.2f}")
    print(f"{'SRAM macros':<22}{len(banks):>10}{'':>8}{sum(bank['macro'] for bank in banks):>9.2f}{sum(bank['tree'] for bank in banks):>10.2f}")
    print("sign-off groups: " + ", ".join(f"{part} {watts:.2f} mW" for part, watts in parts.items()))


def main():
    parser = argparse.ArgumentParser(description="Register activity and power of a sign-off run, by unit and register group.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser(
        "trace-setup", help="write the simulator's trace configuration and dump module",
        description="Writes registers.vlt, which limits the trace to the block's registers, clocks and macro inputs, and "
                    "trace_registers.sv, which binds a dump of them into the testbench. Build the testbench with both files "
                    "and --trace-vcd --trace-max-array 65536 --trace-max-width 65536, then run it from the checkout with "
                    "+test=workload. It writes registers.vcd into the folder it runs in.")
    setup.add_argument("signoff", help="sign-off output folder of the block")
    setup.add_argument("folder", help="folder for registers.vlt and trace_registers.sv")
    table = commands.add_parser("table", help="write the table")
    table.add_argument("signoff", help="sign-off output folder of the block")
    table.add_argument("trace", help="VCD trace of the RTL testbench")
    table.add_argument("-o", "--output", required=True, help="reStructuredText table to write")
    table.add_argument("--title", default="Register activity and power", help="title of the written page")
    table.add_argument("--merge-below", type=int, default=8, help="merge groups of fewer registers into one line per unit")
    table.add_argument("--max-unmatched", type=int, default=8, help="most register groups allowed to miss in the trace")
    table.add_argument("--sram-pins", default="A_MEN,A_REN,A_WEN", help="macro pins whose high fraction is counted, enable first")
    args = parser.parse_args()
    try:
        if args.command == "trace-setup":
            write_trace_setup(Path(args.signoff), Path(args.folder))
        else:
            build(args)
    except InputError as error:
        print(f"register_activity: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
