#!/usr/bin/env python3
"""Outline from a synthesized netlist"""

import argparse
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
UTILIZATION = 0.52
ASPECT = 1.6
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_SITES = 24
MARGIN_ROWS = 3
FLOP = re.compile(r"^sg13g2_(dfrbpq?_\d)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def fail(text):
    sys.exit(f"outline: FAIL {text}")


# Read cell sizes and classes
def read_lefs():
    sizes = {}
    blocks = set()
    for path in LEFS:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEFs")
    return sizes, blocks


# Read each module's instances
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    modules = {}
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["module"]:
            current = re.match(r"\s*module\s+([\w$]+)", line).group(1)
            modules[current] = []
        elif words[:1] == ["endmodule"]:
            current = None
        elif current is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1))
    if not modules:
        fail(f"no module in {path}")
    return modules


# Count cells through the hierarchy from the top
def count(modules, top, sizes, blocks):
    totals = {"cells": 0, "flops": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "unknown": set()}

    def visit(name, depth):
        if depth > 64:
            fail(f"hierarchy under {top} is deeper than 64 levels")
        for master in modules[name]:
            if master in modules:
                visit(master, depth + 1)
                continue
            flop = FLOP.match(master)
            if flop:
                totals["flops"] += 1
                master = "sg13g2_s" + flop.group(1)
            if master not in sizes:
                totals["unknown"].add(master)
                continue
            width, height = sizes[master]
            if master in blocks:
                totals["macros"] += 1
                totals["macro_area"] += width * height
            else:
                totals["cells"] += 1
                totals["cell_area"] += width * height

    visit(top, 0)
    return totals


# Find the top module
def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            fail(f"no module {wanted} in the netlist")
        return wanted
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules, name one with --top")
    return tops[0]


# Read the TopMetal1 strap centres of each rail
def read_straps(path):
    if not os.path.isfile(path):
        fail(f"no layout at {path}")
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not die:
        fail(f"no die area in {path}")
    die_width, die_height = (float(die.group(3)) - float(die.group(1))) / scale, (float(die.group(4)) - float(die.group(2))) / scale
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"no supply wiring in {path}")
    straps = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", entry)
        straps[words[1]] = sorted({float(x1) / scale for x1, x2 in found if x1 == x2})
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"no TopMetal1 strap of {net} in {path}")
    return straps, die_width, die_height


# Round half away from zero, as Tcl does
def nearest(value):
    return math.floor(value + 0.5)


# Apply the outline rule to a core area
# The width is rounded to whole sites and the height, the width over the aspect ratio,
# to whole rows.
def rule_rows(sites):
    return nearest(sites * SITE_WIDTH / ASPECT / ROW_HEIGHT)


def rule_outline(core_area):
    sites = nearest(math.sqrt(ASPECT * core_area) / SITE_WIDTH)
    return sites, rule_rows(sites)


def outline_sizes(sites, rows):
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    return core_width, core_height, core_width + 2 * MARGIN_SITES * SITE_WIDTH, core_height + 2 * MARGIN_ROWS * ROW_HEIGHT


def largest_sites(max_die_area):
    sites = nearest(math.sqrt(ASPECT * max_die_area) / SITE_WIDTH)
    while sites > 0:
        _, _, die_width, die_height = outline_sizes(sites, rule_rows(sites))
        if die_width * die_height <= max_die_area:
            return sites
        sites -= 1
    fail(f"no outline fits within {max_die_area:,.0f} um2")


# Place the chip's TopMetal2 straps
# One strap runs across the middle of each third of the die's height.
def strap_heights(die_height):
    return [round(die_height * (2 * third + 1) / 6) for third in range(3)]


def main():
    parser = argparse.ArgumentParser(description="Core and die outline from a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-die-area", type=float, help="fail when the die exceeds this area in um2")
    parser.add_argument("--grid", help="layout with the power grid, for the feed points of sign-off")
    args = parser.parse_args()

    print(f"outline: reading {args.netlist}")
    sizes, blocks = read_lefs()
    modules = read_netlist(args.netlist)
    top = find_top(modules, args.top)
    totals = count(modules, top, sizes, blocks)
    if totals["unknown"]:
        fail(f"cells without a LEF size: {', '.join(sorted(totals['unknown']))}")
    if totals["cells"] == 0:
        fail(f"no standard cell under {top}")

    # Apply the rule
    used = totals["cell_area"] + totals["macro_area"]
    sites, rows = rule_outline(used / UTILIZATION)
    core_width, core_height, die_width, die_height = outline_sizes(sites, rows)
    die_area = die_width * die_height
    print(f"outline: {top}, {totals['cells']:,} cells with {totals['flops']:,} flops counted as scan flops, "
          f"{totals['cell_area']:,.0f} um2")
    print(f"outline: {totals['macros']} macros, {totals['macro_area']:,.0f} um2")
    print(f"outline: cells and macros {used:,.0f} um2, core at {100 * UTILIZATION:.0f}% {used / UTILIZATION:,.0f} um2")
    print(f"outline: core {sites:,} sites by {rows} rows, {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {core_width / core_height:.3f}, utilization {100 * used / (core_width * core_height):.1f}%")
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, {die_area:,.0f} um2")

    # Find the largest outline within the die goal
    # The rule's outline grows with the cell area, so the widest whole-site core whose rule
    # height keeps the die within the goal sets the most cell area that the goal admits.
    if args.max_die_area:
        most_sites = largest_sites(args.max_die_area)
        most_rows = rule_rows(most_sites)
        most_width, most_height, most_die_width, most_die_height = outline_sizes(most_sites, most_rows)
        most_cells = UTILIZATION * ((most_sites + 0.5) * SITE_WIDTH) ** 2 / ASPECT - totals["macro_area"]
        print(f"outline: largest outline within {args.max_die_area:,.0f} um2: core {most_sites:,} sites by "
              f"{most_rows} rows, {most_width:.2f} x {most_height:.2f} um, die {most_die_width * most_die_height:,.0f} um2")
        excess = totals["cell_area"] - most_cells
        print(f"outline: it takes less than {most_cells:,.0f} um2 of cells beside {totals['macro_area']:,.0f} um2 "
              f"of macros, and this netlist is {abs(excess):,.0f} um2 ({100 * abs(excess) / most_cells:.1f}%) "
              f"{'over' if excess >= 0 else 'under'} that")

    print(f"outline: TopMetal2 strap heights {', '.join(str(h) for h in strap_heights(die_height))} um")
    print("outline: floorplan constants")
    print(f"set core_width {core_width:.2f}")
    print(f"set core_height {core_height:.2f}")

    # List the feed points
    # Each rail is fed where the chip's straps cross its TopMetal1 straps. The heights follow
    # the die of the layout read, which may still have an outline other than this one.
    if args.grid:
        straps, grid_width, grid_height = read_straps(args.grid)
        heights = strap_heights(grid_height)
        print(f"outline: layout {args.grid}, die {grid_width:.2f} x {grid_height:.2f} um, "
              f"TopMetal2 strap heights {', '.join(str(h) for h in heights)} um")
        for net in ("VDD", "VSS"):
            points = [["TopMetal1", x, float(y)] for x in straps[net] for y in heights]
            text = ", ".join(f'["{layer}", {x:.2f}, {y:.1f}]' for layer, x, y in points)
            print(f"outline: {net} {len(straps[net])} straps from {straps[net][0]:.2f} to {straps[net][-1]:.2f} um, "
                  f"{len(points)} feed points")
            print(f"sources.{net} = [{text}]")

    if args.max_die_area and die_area > args.max_die_area:
        fail(f"die {die_area:,.0f} um2 exceeds {args.max_die_area:,.0f} um2")
    print("outline: done")


if __name__ == "__main__":
    main()
