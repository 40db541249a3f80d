#!/usr/bin/env python3
"""Lockstep of the current RTL against release 1.3."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PREFIX = "released_"
CURRENT_TOP = "current_chubut_ddc"
SHARED_PREFIXES = ("sg13g2_", "RM_")

# Release to compare with
# Release 1.3 is its commit with both of its patches applied in order, as that commit holds
# them. Nothing is masked.
RELEASES = {
    "1.3": {"commit": "c8f4e12", "patches": ("eco/constant_registers.patch", "eco/canceller_axi_reset.patch"),
            "shim": "lockstep_top.sv", "masks": (), "differences": "differences_1v3.json"},
}


def say(message):
    print(f"lockstep: {message}", flush=True)


def stop(message):
    say(f"error: {message}")
    sys.exit(1)


def git(*arguments, **options):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], check=False, capture_output=True, **options)


def declared(text, keyword):
    return re.findall(rf"^\s*{keyword}\s+(?:automatic\s+|static\s+)?(\w+)", text, re.MULTILINE)


def port_list(text, module):
    match = re.search(rf"^\s*module\s+{module}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        return None
    lines = [re.sub(r"//.*", "", line) for line in match.group(1).splitlines()]
    return [" ".join(line.replace(",", " ").split()) for line in lines if line.strip()]


parser = argparse.ArgumentParser(description="Run the testbench on the current RTL and release 1.3 in lockstep.")
parser.add_argument("--work", required=True, help="build folder, outside the repository")
parser.add_argument("--current", default=str(ROOT), help="folder holding the current rtl/ (default: the repository)")
parser.add_argument("--release", choices=sorted(RELEASES), default="1.3", help="release to compare with (default: 1.3)")
parser.add_argument("--design", help="design file naming the RTL, the testbench and its runs, each relative to the "
                                      "file's folder (default: $LOCKSTEP_DESIGN, else the repository's)")
parser.add_argument("--tests", help="comma-separated runs (default: $LOCKSTEP_RUNS, else every run of the design file)")
parser.add_argument("--threads", type=int, default=4, help="threads for the build and parallel runs")
parser.add_argument("--timeout", type=int, default=1800, help="wall seconds allowed per run")
options = parser.parse_args()

# Take the design file and the runs from the environment unless given
# A build can narrow the lockstep this way without a change to the make target.
if options.design is None and os.environ.get("LOCKSTEP_DESIGN"):
    options.design = os.environ["LOCKSTEP_DESIGN"]
    say(f"design file from LOCKSTEP_DESIGN: {options.design}")
if options.tests is None and os.environ.get("LOCKSTEP_RUNS"):
    options.tests = os.environ["LOCKSTEP_RUNS"]
    say(f"runs from LOCKSTEP_RUNS: {options.tests}")

work = Path(options.work).resolve()
current = Path(options.current).resolve()
label = f"release {options.release}"
release = RELEASES[options.release]
design_file = Path(options.design).resolve() if options.design else ROOT / "design.json"
if not design_file.is_file():
    stop(f"missing design file {design_file}")
design_root = design_file.parent
design = json.loads(design_file.read_text())
runs = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
if options.tests:
    runs = options.tests.split(",")
    unknown = [name for name in runs if f"+test={name}" not in design["bench"]["plusargs"]]
    if unknown:
        stop(f"no such run in design.json: {', '.join(unknown)}")
if options.design:
    say(f"design file {design_file} lists {len(design['bench']['plusargs'])} runs")

# Read the named differences
# Each names the outputs that a later change of function makes differ from the release, in one
# run, with its reason. The shim counts them apart, and each must be seen.
differences = {}
if release.get("differences"):
    differences_file = HERE / release["differences"]
    if not differences_file.is_file():
        stop(f"missing differences file {differences_file}")
    differences = json.loads(differences_file.read_text())["runs"]
    unknown = [name for name in differences if f"+test={name}" not in design["bench"]["plusargs"]]
    if unknown:
        stop(f"differences named for runs that design.json does not list: {', '.join(unknown)}")
    say(f"{sum(len(entries) for entries in differences.values())} named differences in {len(differences)} runs "
        f"from {differences_file.name}")

# Find the release in the history
RELEASE = release["commit"]
if git("cat-file", "-e", f"{RELEASE}^{{commit}}").returncode != 0:
    stop(f"{label} commit {RELEASE} is not in the repository")
if git("merge-base", "--is-ancestor", RELEASE, "HEAD").returncode != 0:
    stop(f"{label} commit {RELEASE} is not in the history of HEAD")
say(f"{label} is {RELEASE}, current RTL from {current}")

# Start from an empty build folder
if work == ROOT or ROOT in work.parents and not work.is_relative_to(ROOT / "build"):
    stop(f"build folder {work} lies in the repository")
shutil.rmtree(work, ignore_errors=True)
(work / "released").mkdir(parents=True)
(work / "current").mkdir()
(work / "logs").mkdir()

# Extract the release
archive = git("archive", "--format=tar", RELEASE)
if archive.returncode != 0:
    stop(f"git archive failed: {archive.stderr.decode().strip()}")
source = work / f"release_{options.release}"
source.mkdir()
subprocess.run(["tar", "-x", "-C", str(source)], input=archive.stdout, check=True)

# Apply the release's patches as its commit holds them
for patch in release["patches"]:
    patch_text = git("show", f"{RELEASE}:{patch}")
    if patch_text.returncode != 0:
        stop(f"{patch} is not in commit {RELEASE}")
    patched = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(source)], input=patch_text.stdout,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if patched.returncode != 0:
        print(patched.stdout.decode(errors="replace")[-2000:], end="")
        stop(f"{patch} does not apply to commit {RELEASE}")
    changed = [line.split()[-1] for line in patched.stdout.decode().splitlines() if line.startswith("patching file")]
    say(f"applied {patch} of {RELEASE} to {len(changed)} files")
released_files = json.loads((source / "design.json").read_text())["files"]
say(f"extracted {len(released_files)} RTL files of {label}")

# Collect the release's modules and packages
released_text = {name: (source / name).read_text() for name in released_files}
modules = set()
packages = set()
for text in released_text.values():
    modules.update(declared(text, "module"))
    packages.update(declared(text, "package"))
modules = {name for name in modules if not name.startswith(SHARED_PREFIXES)}
if "chubut_ddc" not in modules:
    stop(f"{label} has no module chubut_ddc")

# Share the packages that did not change
current_files = design["files"]
current_text = {}
for name in current_files:
    path = current / name
    if not path.is_file():
        stop(f"missing current RTL file {path}")
    current_text[name] = path.read_text()
shared_files = set()
for package in sorted(packages):
    released_file = next(name for name, text in released_text.items() if package in declared(text, "package"))
    current_file = next((name for name, text in current_text.items() if package in declared(text, "package")), None)
    if current_file and current_text[current_file] == released_text[released_file]:
        shared_files.add(released_file)
        say(f"package {package} is unchanged and shared")
    else:
        modules.add(package)
        say(f"package {package} changed and is renamed {PREFIX}{package}")

# Rename every module of the release
# Whole-word replacement also renames comments and any signal that shares a module's name,
# which is harmless because every file of the copy is renamed alike.
pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
released_paths = []
for name in released_files:
    if name in shared_files:
        continue
    text, count = pattern.subn(lambda match: PREFIX + match.group(1), released_text[name])
    path = work / "released" / Path(name).name
    path.write_text(text)
    released_paths.append(path)
left = [name for path in released_paths for name in declared(path.read_text(), "module") if not name.startswith(PREFIX)]
if left:
    stop(f"modules left without the prefix: {', '.join(left)}")
say(f"renamed {len(modules)} names of {label} with the prefix {PREFIX}")

# Rename the current top
current_paths = []
renamed = 0
for name in current_files:
    text, count = re.subn(r"^(\s*module\s+)chubut_ddc\b", rf"\g<1>{CURRENT_TOP}", current_text[name], flags=re.MULTILINE)
    renamed += count
    path = work / "current" / Path(name).name
    path.write_text(text)
    current_paths.append(path)
if renamed != 1:
    stop(f"expected one module chubut_ddc in the current RTL, found {renamed}")
say(f"copied {len(current_paths)} current RTL files with the top renamed {CURRENT_TOP}")

# Match the shim's ports to the block's
shim = HERE / release["shim"]
shim_ports = port_list(shim.read_text(), "chubut_ddc")
block_ports = port_list(current_text[next(name for name in current_files if "chubut_ddc" in declared(current_text[name], "module"))], "chubut_ddc")
if not shim_ports or shim_ports != block_ports:
    stop("the shim's port list differs from the current block's")
say(f"the shim has the block's {len(shim_ports)} ports")

# Build the testbench around the shim
# The cells that the RTL instantiates are modelled from the kit's typical Liberty file,
# since the kit's own flop models fail the lanes run in Verilator whatever the RTL. That
# leaves the clock gate out, and the project's own model of it stands in.
pdk = os.environ.get("PDK_ROOT", "")
liberty = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
kit = [liberty, sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
missing = [str(path) for path in kit if not path.is_file()]
if missing:
    stop(f"missing kit files (is PDK_ROOT set?): {', '.join(missing)}")
for tool in ("verilator", "yosys"):
    if not shutil.which(tool):
        stop(f"{tool} is not on PATH")
say("making cell models from the Liberty file")
cell_models = work / "cells.v"
made = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if made.returncode != 0 or not cell_models.is_file():
    print(made.stdout[-2000:], end="")
    stop("the cell models could not be made")
sources = [cell_models, ROOT / "tests/unit/sim_clock_gate.sv"] + kit[1:] \
    + current_paths + released_paths + [shim] + [design_root / name for name in design["bench"]["files"]]
command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"], "-j", str(options.threads),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
           "--output-split", "20000", "--output-split-cfuncs", "1000",
           "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench"] + [str(path) for path in sources]
say(f"building the testbench with both copies ({options.threads} threads)")
start = time.monotonic()
with open(work / "logs/build.log", "w") as log:
    built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
build_seconds = time.monotonic() - start
if built.returncode != 0:
    print("".join((work / "logs/build.log").read_text().splitlines(keepends=True)[-20:]), end="")
    stop(f"the build failed after {build_seconds:.0f} s, see {work / 'logs/build.log'}")
say(f"built in {build_seconds:.0f} s")


# Run one bench run and read its verdicts
def run(name):
    log_path = work / "logs" / f"{name}.log"
    start = time.monotonic()
    # Let the run go on past the testbench's first error, so that the shim's verdict is printed.
    named = differences.get(name, [])
    plusargs = []
    for index, entry in enumerate(named):
        plusargs.append(f"+differ{index}_port={entry['port']}")
        for key in ("words", "from", "to", "mask"):
            if key in entry:
                plusargs.append(f"+differ{index}_{key}={entry[key]}")
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run([str(work / "obj/bench"), f"+test={name}", "+verilator+error+limit+1000"] + plusargs,
                                      cwd=design_root, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    lines = log_path.read_text(errors="replace").splitlines()
    bench = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    lockstep = [line for line in lines if re.match(rf"^LOCKSTEP (PASS|FAIL) {re.escape(name)}: ", line)]
    passed = code == 0 and "BENCH PASS" in bench and not any(line.startswith("BENCH FAIL") for line in bench) \
        and len(lockstep) == 1 and lockstep[0].startswith("LOCKSTEP PASS")
    verdict = lockstep[0] if lockstep else f"LOCKSTEP line missing in {name}"
    bench_verdict = "BENCH PASS" if "BENCH PASS" in bench else (bench[0] if bench else "BENCH line missing")
    masks = {}
    for line in lines:
        match = re.match(rf"^LOCKSTEP MASK {re.escape(name)}: (\w+) masked (\d+) compares, (\d+) of them differed", line)
        if match:
            masks[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(rf"^lockstep {re.escape(name)}: mask (\w+): (.*)", line)
        if match:
            reasons.setdefault(match.group(1), match.group(2))
    unreported = [mask for mask in release["masks"] if mask not in masks]
    if unreported:
        passed = False
        verdict += f", no count of mask {', '.join(unreported)}"
    seen = {}
    for line in lines:
        match = re.match(rf"^LOCKSTEP DIFFER {re.escape(name)}: (\d+) (\w+) (\d+) compares differed, "
                         rf"first at core edge (-?\d+), last at (-?\d+)", line)
        if match:
            seen[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)))
    for index, entry in enumerate(named):
        if index not in seen:
            passed = False
            verdict += f", no count of named difference {index}"
        elif seen[index][1] == 0:
            passed = False
            verdict += f", named difference {index} on {entry['port']} never seen"
    say(f"{name}: {'pass' if passed else 'FAIL'} in {seconds:.1f} s, exit {code}, {bench_verdict}, {verdict}")
    for index, entry in enumerate(named):
        if index in seen:
            port, count, first, last = seen[index]
            print(f"  named difference {index} on {port} ({entry['reason']}): {count} compares differed, "
                  f"core edges {first} to {last}", flush=True)
    for mask, (masked, differed) in masks.items():
        print(f"  mask {mask}: {masked} compares masked, {differed} of them differed", flush=True)
    if not passed:
        for line in [line for line in lines if line.startswith("LOCKSTEP MISMATCH")][:5]:
            print(f"  {line}", flush=True)
    return name, passed, seconds, masks


# Run the bench runs side by side
reasons = {}
say(f"running {len(runs)} runs, {options.threads} at a time")
start = time.monotonic()
with ThreadPoolExecutor(max_workers=options.threads) as pool:
    results = list(pool.map(run, runs))
failed = [name for name, passed, _, _ in results if not passed]
say(f"build {build_seconds:.0f} s, runs {time.monotonic() - start:.0f} s of wall time, logs in {work / 'logs'}")

# Sum each mask over the runs
totals = {}
for _, _, _, masks in results:
    for mask, (masked, differed) in masks.items():
        total = totals.setdefault(mask, [0, 0, 0])
        total[0] += masked
        total[1] += differed
        total[2] += differed > 0
for mask, (masked, differed, reached) in totals.items():
    say(f"mask {mask}: {reasons.get(mask, 'no description printed')}")
    say(f"mask {mask}: {masked} compares masked in all, {differed} of them differed, in {reached} runs")
if failed:
    say(f"FAIL: {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
    sys.exit(1)
named_runs = [name for name in runs if name in differences]
say(f"PASS: all {len(runs)} runs match {label}{' outside the masks' if release['masks'] else ''}"
    f"{f', {len(named_runs)} of them outside their named differences' if named_runs else ''}")
