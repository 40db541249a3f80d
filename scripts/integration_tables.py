"""Pin and port timing tables of the integration notes, from the views check."""

import csv
import re
import os
import sys

SIDES = ["west", "north", "east", "south"]

# Port groups with the specification's budgets
# Each entry holds the pattern, the clock, the budgets' maximum and minimum delay and the
# setup and hold uncertainty of that clock, as the functional constraints set them.
PORT_GROUPS = [
    ("lane0_data, lane0_frame", r"lane0_(data\[\d+\]|frame)", "lane0_clk", 5.5, 1.0, 0.4, 0.05),
    ("lane1_data, lane1_frame", r"lane1_(data\[\d+\]|frame)", "lane1_clk", 5.5, 1.0, 0.4, 0.05),
    ("lane2_data, lane2_frame", r"lane2_(data\[\d+\]|frame)", "lane2_clk", 5.5, 1.0, 0.4, 0.05),
    ("lane3_data, lane3_frame", r"lane3_(data\[\d+\]|frame)", "lane3_clk", 5.5, 1.0, 0.4, 0.05),
    ("sync", r"sync", "core_clk", 2.7, 0.0, 0.2, 0.05),
    ("s_axi inputs", r"s_axi_(aresetn|awaddr.*|awvalid|wdata.*|wstrb.*|wvalid|bready|araddr.*|arvalid|rready)", "axi_clk", 6.8, 0.0, 0.4, 0.05),
    ("out_data, out_valid, out_frame", r"out_.*", "core_clk", 3.1, 0.0, 0.2, 0.05),
    ("s_axi outputs", r"s_axi_(awready|wready|bresp.*|bvalid|arready|rdata.*|rresp.*|rvalid)", "axi_clk", 6.8, 0.0, 0.4, 0.05),
]
PERIODS = {"core_clk": 6.849, "axi_clk": 13.698, "lane0_clk": 13.698, "lane1_clk": 13.698,
           "lane2_clk": 13.698, "lane3_clk": 13.698}


# Read the pin table
def read_pins(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"integration tables: {path} holds no pins")
    for row in rows:
        for key in ("x_um", "y_um", "width_um", "height_um"):
            row[key] = float(row[key])
    return rows


# Split a pin name into bus and bit
def bus_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Position along the pin's edge
def along(row):
    return row["y_um"] if row["side"] in ("west", "east") else row["x_um"]


# Group each bus's bits
def signal_groups(rows):
    groups = {}
    for row in rows:
        if row["use"] != "signal":
            continue
        bus, bit = bus_bit(row["pin"])
        key = (bus, row["side"], row["layer"], row["direction"])
        groups.setdefault(key, []).append((bit, row))
    return groups


# Describe one group
def describe(key, members):
    bus, side, layer, direction = key
    members.sort(key=lambda member: -1 if member[0] is None else member[0])
    positions = [along(row) for _, row in members]
    if members[0][0] is None:
        name = bus
    else:
        name = f"{bus}[{members[-1][0]}:{members[0][0]}]"
    first = positions[0]
    last = positions[-1]
    if len(positions) == 1:
        place = f"{first:.2f}"
        pitch = ""
    else:
        steps = sorted({round(abs(b - a), 2) for a, b in zip(positions, positions[1:])})
        place = f"{first:.2f} (bit {members[0][0]}) to {last:.2f} (bit {members[-1][0]})"
        pitch = " or ".join(f"{step:.2f}" for step in steps)
    width = members[0][1]["width_um"]
    height = members[0][1]["height_um"]
    return [side, name, direction, layer, place, pitch, f"{width:.2f} x {height:.2f}"], min(positions)


# Supply straps of one rail
def straps(rows, net):
    shapes = sorted((row for row in rows if row["pin"] == net), key=lambda row: row["x_um"])
    if not shapes:
        raise SystemExit(f"integration tables: no strap of {net}")
    centres = [row["x_um"] for row in shapes]
    steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
    half = shapes[0]["height_um"] / 2
    bottom = shapes[0]["y_um"] - half
    top = shapes[0]["y_um"] + half
    return [net, shapes[0]["layer"], str(len(shapes)), f"{centres[0]:.2f} to {centres[-1]:.2f}",
            " or ".join(f"{step:.2f}" for step in steps), f"{shapes[0]['width_um']:.2f}",
            f"{bottom:.2f} to {top:.2f}"]


# Write a list table
def table(lines, title, header, rows):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell else "     -")
    lines.append("")


# Read the flat block's port slacks
def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise SystemExit(f"integration tables: {path}: cannot read '{line.strip()}'")
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return slacks


# Window at the pins of each port group
# The flat block is timed with the budgets against the clock pins, so an input may arrive
# up to its maximum delay plus its setup slack after the clock edge at the pin, and no
# earlier than its minimum delay less its hold slack. An output's clock-to-output delay is
# the period less uncertainty, budget and slack at most, and its hold slack plus the hold
# uncertainty at least.
def port_windows(slow, fast):
    rows = []
    names = {name for name, _ in slow}
    for title, pattern, clock, maximum, minimum, setup_margin, hold_margin in PORT_GROUPS:
        ports = sorted(name for name in names if re.fullmatch(pattern, name))
        if not ports:
            raise SystemExit(f"integration tables: no port matches {title}")
        untimed = [port for port in ports if all(corner[(port, kind)] is None for corner in (slow, fast) for kind in ("max", "min"))]
        ports = [port for port in ports if port not in untimed]
        if untimed:
            output = title.startswith("out") or title.startswith("s_axi outputs")
            title = f"{title} ({', '.join(untimed)} {'constant' if output else 'not read'})"
        setups = [corner[(port, "max")] for corner in (slow, fast) for port in ports]
        holds = [corner[(port, "min")] for corner in (slow, fast) for port in ports]
        if None in setups or None in holds:
            raise SystemExit(f"integration tables: a port of {title} is not timed")
        if title.startswith("out") or title.startswith("s_axi outputs"):
            latest = PERIODS[clock] - setup_margin - maximum - min(setups)
            earliest = min(holds) + hold_margin - minimum
            rows.append([title, str(len(ports)), clock, "output", f"{earliest:.3f}", f"{latest:.3f}"])
        else:
            latest = maximum + min(setups)
            earliest = minimum - min(holds)
            rows.append([title, str(len(ports)), clock, "input", f"{earliest:.3f}", f"{latest:.3f}"])
    return rows


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: integration_tables.py PINS_CSV FLAT_SLOW FLAT_FAST PINS_OUTPUT PORTS_OUTPUT")
    rows = read_pins(sys.argv[1])
    described = [describe(key, members) for key, members in signal_groups(rows).items()]
    described.sort(key=lambda item: (SIDES.index(item[0][0]), -item[1] if item[0][0] in ("west", "east") else item[1]))
    signal_count = sum(1 for row in rows if row["use"] == "signal")
    lines = [
        ".. Generated by scripts/integration_tables.py from the pin table of the abstract",
        f"   view's check ({sys.argv[1]}). Do not edit by hand.",
        "",
    ]
    table(lines, f"Signal pins ({signal_count})",
          ["Side", "Pins", "Direction", "Layer", "Centre along the edge (um)", "Pitch (um)", "Shape (um)"],
          [item[0] for item in described])
    table(lines, "Supply straps",
          ["Net", "Layer", "Straps", "Centres in x (um)", "Pitch (um)", "Width (um)", "Extent in y (um)"],
          [straps(rows, "VDD"), straps(rows, "VSS")])
    with open(sys.argv[4], "w") as handle:
        handle.write("\n".join(lines))
    print(f"integration tables: {signal_count} signal pins in {len(described)} rows")

    # Port windows
    windows = port_windows(read_slacks(sys.argv[2]), read_slacks(sys.argv[3]))
    lines = [
        ".. Generated by scripts/integration_tables.py from the flat block's port slacks in the",
        f"   views check ({sys.argv[2]} and {os.path.basename(sys.argv[3])}). Do not edit by hand.",
        "",
    ]
    table(lines, "Windows at the pins, from the clock edge at the clock pin, both corners",
          ["Ports", "Pins", "Clock", "Direction", "Earliest (ns)", "Latest (ns)"], windows)
    with open(sys.argv[5], "w") as handle:
        handle.write("\n".join(lines))
    print(f"integration tables: {len(windows)} port groups")


if __name__ == "__main__":
    main()
