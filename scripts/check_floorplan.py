#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout"""

import math
import os
import re
import sys
from collections import defaultdict

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CHANNEL_ROWS = 26
HALO = 10.0
GRID = 0.001

failures = []


def check(condition, text):
    print(("pass " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def read_sizes():
    sizes = {}
    for path in LEFS:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "PIN", "GCLK"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dly)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")


def read_sram_pins():
    directions = {}
    name = None
    for line in open(LEFS[1]):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            directions[name] = words[1]
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            directions.pop(name, None)
    if not directions:
        sys.exit(f"check: no pins read from {LEFS[1]}")
    return directions


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "regions": {},
              "groups": {}, "rows": [], "special_layers": set(), "clock_nets": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["scale"] = scale
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 480)) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None}
    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        layout["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "x": float(placed.group(1)) / scale if placed else None,
            "y": float(placed.group(2)) / scale if placed else None}
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("BLOCKAGES")):
        layout["blockages"].append([float(v) / scale for v in match.groups()])
    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        # Take the connections only, ahead of any wiring
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        layout["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if re.search(r"\+ USE CLOCK", entry):
            layout["clock_nets"].add(words[1])
    for entry in section("REGIONS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        corners = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\( (\S+) (\S+) \)", entry)]
        layout["regions"][words[1]] = [corners[i] + corners[i + 1] for i in range(0, len(corners) - 1, 2)]
    for entry in section("GROUPS").split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            region = re.search(r"\+ REGION (\S+)", entry)
            members = [w for w in words[2:] if not w.startswith("+") and w != (region.group(1) if region else "")
                       and w != "REGION"]
            layout["groups"][words[1]] = (region.group(1) if region else None, members)
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", section("SPECIALNETS")):
        layout["special_layers"].add(match.group(1))
    return layout


def unescape(name):
    return name.replace("\\", "")


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) < GRID


# Cut the core's rows into the four lane bands
# Lane 0 is north, and the outer bands take the rows that do not divide by four.
def lane_bands(core_top, core_height):
    rows = round(core_height / ROW_HEIGHT)
    edges = [math.ceil(q * rows / 4) if q < 2 else math.floor(q * rows / 4) for q in range(5)]
    return [(core_top - edges[lane + 1] * ROW_HEIGHT, core_top - edges[lane] * ROW_HEIGHT) for lane in range(4)]


# Measure the part of a box that other boxes cover
def covered(box, others):
    left, bottom, right, top = box
    clipped = [(max(left, o[0]), max(bottom, o[1]), min(right, o[2]), min(top, o[3])) for o in others]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    xs = sorted({v for c in clipped for v in (c[0], c[2])})
    ys = sorted({v for c in clipped for v in (c[1], c[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if any(c[0] <= x < c[2] and c[1] <= y < c[3] for c in clipped):
                area += (x2 - x1) * (y2 - y1)
    return area


# Report the density of each fence and of the core outside the fences
# A cell counts where its centre lies. The room of a fence is its boxes less macros and
# blockages, and the room outside the fences is cut into the west strip, the margins north
# and south of the SRAM column and the east strip.
def report_density(layout, sizes, core, column):
    core_left, core_bottom, core_right, core_top = core
    column_left, column_bottom, column_right, column_top = column
    blocked = [c for c in layout["blockages"]]
    for c in layout["components"].values():
        if c["master"] == SRAM and c["x"] is not None:
            width, height = sizes[SRAM]
            if c["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            blocked.append((c["x"], c["y"], c["x"] + width, c["y"] + height))
    fences = {name: boxes for name, boxes in layout["regions"].items()}
    fence_boxes = [b for boxes in fences.values() for b in boxes]
    free = {"west strip": (core_left, core_bottom, column_left - HALO, core_top),
            "north margin": (column_left - HALO, column_top, column_right + HALO, core_top),
            "south margin": (column_left - HALO, core_bottom, column_right + HALO, column_bottom),
            "east strip": (column_right + HALO, core_bottom, core_right, core_top)}
    room = {}
    for name, boxes in fences.items():
        room[name] = sum((b[2] - b[0]) * (b[3] - b[1]) - covered(b, blocked) for b in boxes)
    for name, box in free.items():
        room[name] = (box[2] - box[0]) * (box[3] - box[1]) - covered(box, blocked + fence_boxes)
    cells = defaultdict(float)
    for c in layout["components"].values():
        if c["x"] is None or c["master"] not in sizes or c["master"] == SRAM \
                or c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[c["master"]]
        x, y = c["x"] + width / 2, c["y"] + height / 2
        where = next((name for name, boxes in fences.items()
                      if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)), None)
        if where is None:
            where = next((name for name, b in free.items() if b[0] <= x < b[2] and b[1] <= y < b[3]), "column")
        cells[where] += width * height
    for name in list(fences) + list(free):
        print(f"density: {name:14s} {cells[name]:10,.0f} um2 of cells in {room[name]:10,.0f} um2, "
              f"{100 * cells[name] / room[name] if room[name] > 0 else 0.0:5.1f}%")
    free_cells = sum(cells[name] for name in free)
    free_room = sum(room[name] for name in free)
    print(f"density: outside fences {free_cells:10,.0f} um2 of cells in {free_room:10,.0f} um2, "
          f"{100 * free_cells / free_room:5.1f}%")
    if cells["column"]:
        print(f"density: {cells['column']:,.0f} um2 of cells on the column outside its channels")


def main():
    arguments = sys.argv[1:]
    density_only = arguments[:1] == ["--density"]
    if density_only:
        arguments = arguments[1:]
    if len(arguments) != 1:
        sys.exit("usage: check_floorplan.py [--density] PLACED.def")
    print(f"check: reading {arguments[0]}")
    sizes = read_sizes()
    layout = read_def(arguments[0])
    components = layout["components"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    core_left = min(row[0] for row in layout["rows"])
    core_bottom = min(row[1] for row in layout["rows"])
    core_right = max(row[2] for row in layout["rows"])
    core_top = max(row[1] for row in layout["rows"]) + 3.78
    core_width = core_right - core_left
    core_height = core_top - core_bottom

    # Report the density of each region
    banks = sorted(((c["y"], n, c) for n, c in components.items() if c["master"] == SRAM), reverse=True)
    width, height = sizes[SRAM]
    if banks:
        column = (min(b[2]["x"] for b in banks), banks[-1][0], min(b[2]["x"] for b in banks) + width, banks[0][0] + height)
        report_density(layout, sizes, (core_left, core_bottom, core_right, core_top), column)
    if density_only:
        sys.exit(0 if banks else "check: no SRAM bank in the layout")

    # Check outline and utilization
    aspect = core_width / core_height
    check(abs(aspect - 1.6) < 0.02, f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f} (1.6 wanted)")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if c["master"] in sizes and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = area / (core_width * core_height)
    check(0.47 <= utilization <= 0.65, f"utilization {100 * utilization:.1f}% (52% at the floorplan, 65% at most after repair)")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} unplaced instances")

    # Check SRAM column
    check(len(banks) == 8, f"{len(banks)} SRAM banks (8 wanted)")
    for index, (y, name, bank) in enumerate(banks):
        wanted = "N" if index % 2 == 0 else "FS"
        check(bank["orient"] == wanted and bank["status"] in ("FIXED", "FIRM", "COVER"),
              f"{unescape(name)} {bank['status']} {bank['orient']} ({'R0' if wanted == 'N' else 'MX'} fixed wanted)")
        # The floorplan moves the column up to 25 um off the middle to put a strap in each end keep-out
        centre = bank["x"] + width / 2
        check(abs(centre - (core_left + core_right) / 2) <= 25.0, f"{unescape(name)} within 25 um of the core's middle")
    for pair in range(len(banks) // 2):
        upper, lower = banks[2 * pair][0], banks[2 * pair + 1][0]
        channel = upper - (lower + height)
        check(90.0 <= channel <= 110.0, f"pair {pair} channel {channel:.2f} um (about 100 wanted)")
        if pair < 3:
            gap = lower - (banks[2 * pair + 2][0] + height)
            check(abs(gap - 15.0) < 0.5, f"pair {pair} back-to-back gap {gap:.2f} um (15 wanted)")
            blocked = any(b[0] <= banks[0][2]["x"] and b[2] >= banks[0][2]["x"] + width
                          and b[1] <= banks[2 * pair + 2][0] + height + 0.01 and b[3] >= lower - 0.01
                          for b in layout["blockages"])
            check(blocked, f"pair {pair} gap is a placement blockage")

    # Check the column's grid
    # Every bank's origin lies on the site grid and on a row line, counted from the core's
    # south-west corner.
    off_grid = [f"{unescape(name)} at {bank['x']:.3f} {bank['y']:.3f}" for _, name, bank in banks
                if not on_grid(bank["x"], core_left, SITE_WIDTH) or not on_grid(bank["y"], core_bottom, ROW_HEIGHT)]
    check(banks and not off_grid, f"{len(banks) - len(off_grid)} of {len(banks)} bank origins on the site and row grid"
          + "".join(f"\n    {o} off the grid" for o in off_grid))

    # Check that each channel fence holds whole rows
    # The fence lies between its two banks, with both edges on row lines, and every row in
    # it spans the fence's width. Rows stop at the keep-outs beside the column, so the row
    # ends within a site of the fence's east edge, which is off the site grid.
    for pair in range(len(banks) // 2):
        boxes = layout["regions"].get(f"channel{pair}", [])
        if len(boxes) != 1:
            check(False, f"channel {pair} fence has {len(boxes)} boxes (1 wanted)")
            continue
        left, bottom, right, top = boxes[0]
        whole = [row for row in layout["rows"] if bottom - GRID <= row[1] and row[1] + ROW_HEIGHT <= top + GRID
                 and row[0] <= left + GRID and row[2] > right - SITE_WIDTH]
        upper_bottom = banks[2 * pair][0]
        lower_top = banks[2 * pair + 1][0] + height
        check(len(whole) == CHANNEL_ROWS and on_grid(bottom, core_bottom, ROW_HEIGHT) and on_grid(top, core_bottom, ROW_HEIGHT)
              and abs(top - bottom - CHANNEL_ROWS * ROW_HEIGHT) < GRID and lower_top <= bottom + GRID
              and top <= upper_bottom + GRID,
              f"channel {pair} fence {bottom:.3f} to {top:.3f} um between banks at {lower_top:.3f} and "
              f"{upper_bottom:.3f} um: {len(whole)} whole rows ({CHANNEL_ROWS} wanted), edges on row lines")

    # Check SRAM channels
    # Every input pin of a bank must be driven, and every read data pin taken, by cells in
    # the channel that the bank faces. The clock pin is left to the tree.
    directions = read_sram_pins()
    pin_net = {}
    net_terms = defaultdict(list)
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            net_terms[net].append((inst, pin))
    groups = {name: set(members) for name, (region, members) in layout["groups"].items()}
    bank_paths = defaultdict(set)
    for index, (y, name, bank) in enumerate(banks):
        pair = index // 2
        if index % 2 == 0:
            bottom, top = banks[index + 1][0] + height if index + 1 < len(banks) else y, y
        else:
            bottom, top = y + height, banks[index - 1][0]
        left, right = bank["x"], bank["x"] + width

        def inside(inst):
            c = components.get(inst)
            if c is None or c["x"] is None or c["master"] not in sizes:
                return False
            cell_width, cell_height = sizes[c["master"]]
            return (left - 0.001 <= c["x"] and c["x"] + cell_width <= right + 0.001
                    and bottom - 0.001 <= c["y"] and c["y"] + cell_height <= top + 0.001)

        open_pins = []
        outside = []
        chain_cells = set()
        driven = 0
        taken = 0
        for pin, direction in directions.items():
            if pin == "A_CLK":
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                sources = [i for i, p in net_terms.get(net, []) if (i, p) != (name, pin) and p in OUTPUT_PINS]
                if not sources:
                    open_pins.append(pin)
                    continue
                driven += 1
                # Follow repeaters back to the cell that makes the value
                chain = list(sources)
                while chain and REPEATER.match(components.get(chain[-1], {}).get("master", "")):
                    before = [i for i, p in net_terms.get(pin_net.get((chain[-1], "A")), []) if p in OUTPUT_PINS]
                    if not before or before[0] in chain:
                        break
                    chain.append(before[0])
                chain_cells.update(chain)
                outside += [f"{unescape(i)} drives {pin}" for i in chain if not inside(i)]
            elif direction == "OUTPUT" and net is not None:
                # Follow repeaters on to the cells that take the value
                loads = []
                pending = [i for i, p in net_terms[net] if (i, p) != (name, pin)]
                while pending:
                    inst = pending.pop()
                    loads.append(inst)
                    if REPEATER.match(components.get(inst, {}).get("master", "")):
                        out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                        pending += [i for i, p in net_terms.get(out, []) if i != inst and i not in loads]
                taken += 1
                chain_cells.update(loads)
                outside += [f"{unescape(i)} takes {pin}" for i in loads if not inside(i)]
        bank_paths[pair].update(chain_cells)
        check(not open_pins and not outside,
              f"{unescape(name)}: {driven} inputs driven and {taken} outputs taken in channel {pair}"
              + (f", {len(open_pins)} inputs undriven" if open_pins else "")
              + "".join(f"\n    {o}" for o in outside[:10]))
    # Check that each channel holds only cells that serve its banks
    # A cell serves the channel when it drives or takes a bank pin through repeaters and
    # gates, when all its loads serve the channel (hold, reset and clock buffers and clock
    # gates of the channel registers), or when it is a repeater fed from the channel. Scan data inputs
    # do not count as loads, since the chains are stitched by place.
    channel_serving = {}
    for pair in range(len(banks) // 2):
        top = banks[2 * pair][0]
        bottom = banks[2 * pair + 1][0] + height
        left = banks[0][2]["x"]
        pair_banks = {banks[2 * pair][1], banks[2 * pair + 1][1]}
        boxed = [n for n, c in components.items()
                 if c["x"] is not None and c["master"] in sizes and c["master"] != SRAM
                 and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))
                 and left <= c["x"] < left + width and bottom <= c["y"] < top]
        serving = set(n for n in boxed if n in bank_paths[pair])
        outputs = defaultdict(list)
        inputs = defaultdict(list)
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                (outputs if pin in OUTPUT_PINS else inputs)[inst].append(net)
        changed = True
        while changed:
            changed = False
            for name in boxed:
                if name in serving:
                    continue
                loads = [i for net in outputs[name] for i, p in net_terms[net] if i != name and p != "SCD"]
                fed = REPEATER.match(components[name]["master"]) and any(
                    i in serving for net in inputs[name] for i, p in net_terms[net] if p in OUTPUT_PINS)
                if (loads and all(i in serving or i in pair_banks for i in loads)) or fed:
                    serving.add(name)
                    changed = True
        channel_serving[pair] = serving | pair_banks
        strangers = [n for n in boxed if n not in serving]
        members = groups.get(f"channel{pair}", set())
        unfenced = [n for n in boxed if n not in members]
        check(boxed and not strangers and not unfenced,
              f"channel {pair}: {len(boxed)} cells, {len(strangers)} serve no bank of the channel, "
              f"{len(unfenced)} outside its fence"
              + "".join(f"\n    {unescape(n)}" for n in (strangers + unfenced)[:10]))

    # Check that the logic in front of the channel registers stands in its channel
    # A cell that is no register and whose loads all serve one channel belongs in it: the
    # multiplexers that pick a write port for each bank input, the decode of the port's bank,
    # and the hold, reset and scan enable buffers. Left outside, the write port multiplexers
    # spread round the column. Cells of the clock trees are left to the tree check.
    in_channel = set().union(*channel_serving.values()) if channel_serving else set()
    outside = {}
    changed = True
    while changed:
        changed = False
        for name, c in components.items():
            if name in in_channel or name in outside or c["x"] is None or c["master"] == SRAM \
                    or SEQUENTIAL.match(c["master"]) or c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            nets = [net for net in outputs[name]]
            if not nets or any(net in layout["clock_nets"] for net in nets):
                continue
            loads = [i for net in nets for i, p in net_terms[net] if i != name and p != "SCD" and p not in OUTPUT_PINS]
            for pair, serving in channel_serving.items():
                if loads and all(i in serving or outside.get(i) == pair for i in loads):
                    outside[name] = pair
                    changed = True
                    break
    for pair in sorted(channel_serving):
        stray = [n for n, p in outside.items() if p == pair]
        check(not stray, f"channel {pair}: {len(stray)} cells outside it serve only its banks"
              + "".join(f"\n    {unescape(n)} {components[n]['master']}" for n in stray[:10]))

    # Check that the register file's fence holds its registers and their logic
    # The logic is every cell whose loads all lie in the register file, grown back from the
    # registers. The read multiplexer left outside gathered along the fence's east edge.
    # Buffers follow the fence where repair put them, so only the other cells count.
    regs_members = {n for n in components if unescape(n).startswith("u_regs.")}
    drivers = {}
    for net, terms in net_terms.items():
        for inst, pin in terms:
            if pin in OUTPUT_PINS and inst != "PIN":
                drivers[net] = inst
    pending = list(regs_members)
    while pending:
        inst = pending.pop()
        for net in inputs[inst]:
            driver = drivers.get(net)
            if driver is None or driver in regs_members or driver not in components \
                    or SEQUENTIAL.match(components[driver]["master"]) or components[driver]["master"] == SRAM \
                    or net in layout["clock_nets"]:
                continue
            loads = [i for i, p in net_terms[net] if p not in OUTPUT_PINS]
            if loads and all(i in regs_members for i in loads):
                regs_members.add(driver)
                pending.append(driver)
    regs_boxes = layout["regions"].get("regs", [])
    def in_regs(c):
        cell_width = sizes.get(c["master"], (0.0, 0.0))[0]
        return any(b[0] - GRID <= c["x"] and c["x"] + cell_width <= b[2] + GRID and b[1] - GRID <= c["y"] < b[3]
                   for b in regs_boxes)

    astray = [n for n in regs_members if components[n]["x"] is not None
              and not REPEATER.match(components[n]["master"]) and not in_regs(components[n])]
    check(regs_boxes and not astray, f"register file fence holds {len(regs_members)} cells, {len(astray)} outside it"
          + "".join(f"\n    {unescape(n)}" for n in sorted(astray)[:10]))

    # Check keep-outs
    inside = []
    for name, c in components.items():
        if c["master"] == SRAM or c["master"] not in sizes or c["x"] is None:
            continue
        cell_width, cell_height = sizes[c["master"]]
        for left, bottom, right, top in layout["blockages"]:
            if c["x"] < right - 0.001 and c["x"] + cell_width > left + 0.001 and c["y"] < top - 0.001 and c["y"] + cell_height > bottom + 0.001:
                inside.append(name)
                break
    check(not inside, f"{len(inside)} cells inside placement blockages")

    # Check lane fences
    # Each write side's fence spans its lane's band, whose edges are row lines.
    bands = lane_bands(core_top, core_height)
    for lane in range(4):
        boxes = layout["regions"].get(f"lane{lane}", [])
        region = boxes[0] if len(boxes) == 1 else None
        check(region is not None and region[2] - core_left <= 50.01,
              f"lane {lane} write side fenced within 50 um of the west edge")
        members = [n for n in components if unescape(n).startswith((f"u_lane{lane}.", f"u_lane{lane}_reset_sync."))]
        far = [n for n in members if components[n]["x"] + sizes[components[n]["master"]][0] - core_left > 50.01]
        check(members and not far, f"lane {lane}: {len(members)} write side cells, {len(far)} beyond 50 um")
        band_bottom, band_top = bands[lane]
        check(region is not None and abs(region[1] - band_bottom) < GRID and abs(region[3] - band_top) < GRID,
              f"lane {lane} fence over band {lane} from the north, {band_bottom:.2f} to {band_top:.2f} um, "
              f"{round((band_top - band_bottom) / ROW_HEIGHT)} whole rows"
              + (f", fence {region[1]:.3f} to {region[3]:.3f} um" if region else ", no single-box fence"))

    # Check the east fences
    # The framer's fence stands on the east edge over the output pins, at most 100 um deep.
    # The canceller's fence spans the core height west of it and fills the east edge above
    # and below it, so that no part of the east end lies outside both fences.
    column_right = banks[0][2]["x"] + width if banks else core_right
    out_ys = [p["y"] for n, p in layout["pins"].items() if n.startswith("out_") and p["y"] is not None]
    framer = layout["regions"].get("framer", [])
    framer_ok = len(framer) == 1 and bool(out_ys)
    if framer_ok:
        left, bottom, right, top = framer[0]
        framer_ok = (abs(right - core_right) < GRID and right - left <= 100.0 + GRID and on_grid(left, core_left, SITE_WIDTH)
                     and bottom <= min(out_ys) and max(out_ys) <= top)
    check(framer_ok, "framer fence on the east edge over the output pins, at most 100 um deep, west edge on the site grid"
          + "".join(f"\n    box {b[0]:.2f} {b[1]:.2f} {b[2]:.2f} {b[3]:.2f}" for b in framer))
    canceller = layout["regions"].get("canceller", [])
    if canceller:
        west = min(b[0] for b in canceller)
        inside = all(b[2] <= core_right + GRID and core_bottom - GRID <= b[1] and b[3] <= core_top + GRID
                     for b in canceller)
        east_end = (west, core_bottom, core_right, core_top)
        unfenced = (core_right - west) * core_height - covered(east_end, canceller + framer)
        check(inside and unfenced < 1.0 and west >= column_right + HALO - GRID and on_grid(west, core_left, SITE_WIDTH),
              f"canceller fence from {west:.2f} um, east of the column, to the east edge over the core height "
              f"around the framer, {unfenced:,.0f} um2 of the east end outside both fences")
    else:
        check(False, "no canceller fence")

    # Check pin sides
    pins = layout["pins"]
    strip_right = banks[0][2]["x"] if banks else core_right

    def side(pin):
        p = pins[pin]
        distances = {"west": p["x"] - die_left, "east": die_right - p["x"],
                     "south": p["y"] - die_bottom, "north": die_top - p["y"]}
        return min(distances, key=distances.get)

    wrong = []
    for pin, p in pins.items():
        if p["use"] in ("POWER", "GROUND"):
            continue
        name = unescape(pin)
        if p["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if p["layer"] not in ALLOWED_LAYERS:
            wrong.append(f"{name} on {p['layer']}")
        if re.match(r"lane\d_|core_clk|axi_clk|rst_n$|sync$", name):
            wanted = "west"
        elif name.startswith("s_axi_"):
            wanted = "north"
        elif name.startswith("out_"):
            wanted = "east"
        else:
            wanted = "south"
        if side(pin) != wanted:
            wrong.append(f"{name} on the {side(pin)} edge, not {wanted}")
        if wanted in ("north", "south") and not core_left <= p["x"] <= strip_right:
            wrong.append(f"{name} outside the west strip")
    for lane in range(4):
        group = sorted(pins[n]["y"] for n in pins if unescape(n).startswith(f"lane{lane}_"))
        clock = pins.get(f"lane{lane}_clk", {}).get("y")
        band_bottom, band_top = bands[lane]
        if group and clock is not None:
            if abs(group.index(clock) - (len(group) - 1) / 2) > 1:
                wrong.append(f"lane{lane}_clk not in the middle of its pins")
            if not (band_bottom <= group[0] and group[-1] <= band_top):
                wrong.append(f"lane {lane} pins outside band {lane}")
    check(not wrong, "pin sides" + ("".join(f"\n    {w}" for w in wrong[:20])))

    # Check routing layers
    check(layout["special_layers"] <= ALLOWED_LAYERS | {"Via1", "Via2", "Via3", "Via4", "TopVia1"}
          or all(not l.startswith("TopMetal2") and l != "TopVia2" for l in layout["special_layers"]),
          f"supply wiring on {sorted(l for l in layout['special_layers'] if 'Metal' in l)}, none on TopMetal2")
    settings = open(os.path.join(FLOW, "floorplan.tcl")).read()
    layers = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", settings)
    check(layers is not None and layers.group(2) == "TopMetal1" and layers.group(4) == "TopMetal1",
          "signal and clock routing up to TopMetal1 in the floorplan settings")
    grid = open(os.path.join(FLOW, "power_grid.tcl")).read()
    check("TopMetal2" not in grid and "-pins TopMetal1" in grid, "grid pins on TopMetal1 and no TopMetal2 in the grid settings")

    # Check scan chains
    pin_net = {}
    loads = defaultdict(list)
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))
    drivers = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if pin in ("X", "Y", "Q") or inst == "PIN":
                drivers.setdefault(net, (inst, pin))

    def source(net):
        inverted = False
        for _ in range(32):
            inst, pin = drivers.get(net, (None, None))
            if inst == "PIN" or inst is None:
                return None if inverted else pin
            master = components.get(inst, {}).get("master", "")
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not master.startswith(("sg13g2_buf_", "sg13g2_dly")):
                return inst
            net = pin_net.get((inst, "A"))
        return None

    flops = [n for n, c in components.items() if re.match(r"sg13g2_s?dfrbp", c["master"])]
    plain = [n for n in flops if not components[n]["master"].startswith("sg13g2_sdf")]
    check(not plain, f"{len(flops)} flops, {len(plain)} without scan")
    seen = set()
    lengths = []
    for chain in range(8):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        latches = 0
        tail_gates = []
        while net is not None and len(order) < 100000:
            next_net = None
            tail_gates = []
            pending = [net]
            visited = set()
            while pending and next_net is None:
                current = pending.pop()
                visited.add(current)
                for inst, pin in loads[current]:
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SCD":
                        order.append(inst)
                        next_net = pin_net.get((inst, "Q"))
                    elif master.startswith("sg13g2_dllrq") and pin == "D":
                        latches += 1
                        next_net = pin_net.get((inst, "Q"))
                    elif master.startswith("sg13g2_and2") and pin == "B":
                        tail_gates.append(inst)
                    elif re.match(r"sg13g2_(buf|inv|dly)", master) and pin == "A":
                        out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                        if out and out not in visited:
                            pending.append(out)
            if next_net is None:
                break
            net = next_net
        seen.update(order)
        lengths.append(len(order))
        # Follow the port buffer from the gate to scan_out
        # The last flop's output can also reach AND gates of the logic, so the gate is the
        # one whose output reaches the port.
        gated = False
        for tail_gate in tail_gates:
            out_net = pin_net.get((tail_gate, "X"))
            for _ in range(8):
                if out_net is None or ("PIN", f"scan_out[{chain}]") in loads[out_net]:
                    break
                repeaters = [inst for inst, pin in loads[out_net] if pin == "A"
                             and components.get(inst, {}).get("master", "").startswith("sg13g2_buf_")]
                out_net = pin_net.get((repeaters[0], "X")) if len(repeaters) == 1 else None
            if out_net is not None and ("PIN", f"scan_out[{chain}]") in loads[out_net] \
                    and source(pin_net.get((tail_gate, "A"))) == "test_mode":
                gated = True
        head = unescape(order[0]) if order else ""
        wanted_head = {0: "u_lane0", 1: "u_lane1", 2: "u_lane2", 3: "u_lane3", 4: "u_"}.get(chain)
        text = f"chain {chain}: {len(order)} flops, {latches} lockup latches, head {head}"
        ok = bool(order) and gated and not unescape(order[-1]).endswith("u_stage1")
        if chain < 4:
            ok = ok and head.startswith(wanted_head) and latches == 1
        if chain == 4:
            ok = ok and latches == 1
        check(ok, text + ("" if gated else ", scan_out not gated by test_mode"))
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} flops on a chain")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= 0.10, f"chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% (10% at most)")

    print(f"check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
