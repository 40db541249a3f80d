#!/usr/bin/env python3
"""Frame schedule of the filter array and its bank conflict check"""

import argparse
import sys

LANES = 4
FRAME = 64
BANKS = 8
QUEUE_DEPTH = 8
HALFBAND_TAPS = {"HB3": 7, "HB4": 11, "HB5": 23}
FILTERS = ["HB3", "HB4", "HB5", "FIN"]
STEPS = {"HB3": 1, "HB4": 2, "HB5": 3, "FIN": 4}
OUTPUTS_PER_FRAME = {"HB3": 4, "HB4": 2, "HB5": 1, "FIN": 1}

# Lines of each filter as (length in samples, word offset within a lane's 16 words)
# per branch; a halfband line keeps its even and odd samples as two branches
LINES = {
    "HB3": [(8, 0), (8, 1)],
    "HB4": [(8, 2), (8, 3)],
    "HB5": [(16, 4), (8, 6)],
    "FIN": [(32, 8)],
}
ODD_BRANCH_BANK_OFFSET = 4
NEXT_LINE = {"HB3": "HB4", "HB4": "HB5", "HB5": "FIN"}

# Pipeline of the RTL, counted from the slot's cycle in the frame; a result enters the
# queue and an output leaves 11 cycles after its slot, and the slot's reads claim their
# banks 3 cycles after it, in the cycle in which the queue chooses its writes; reads and
# writes reach the banks two cycles after that
RESULT_ENQUEUE = 11
OUTPUT_DELAY = 11
READ_DELAY = 3
RETIRE_PER_CYCLE = 2
FIRST_SLOT = 3
SLACK = 8

# One block of 16 slots, repeated four times per frame
BLOCK = {0: "HB3", 1: "HB3", 2: "HB3", 3: "HB3", 4: "HB4", 6: "FIN", 10: "HB5", 13: "HB4"}

# Newest input sample of a lane arrives 2*lane cycles into its group of 8
INPUT_SPACING = 8

# Halfband taps per step and unit; the partner of tap k is taps-1-k
HALFBAND_STEPS = {
    "HB3": [[0, 2]],
    "HB4": [[0, 2], [4, None]],
    "HB5": [[0, 2], [6, 4], [8, 10]],
}
CENTRE_STEP = {"HB3": 0, "HB4": 0, "HB5": 2}
BAD_HALFBAND_STEPS = dict(HALFBAND_STEPS, HB5=[[0, 6], [2, 4], [8, 10]])


def units_for(final_taps):
    return (final_taps + 7) // 8


def filter_taps(name, final_taps):
    return final_taps if name == "FIN" else HALFBAND_TAPS[name]


def final_steps(final_taps):
    # Spread the tap pairs over 4 steps so that no step reads one bank twice
    units = units_for(final_taps)
    pairs = list(range(final_taps // 2))
    steps = [[] for _ in range(4)]

    def banks(tap):
        return {tap % BANKS, (final_taps - 1 - tap) % BANKS}

    def place(index):
        if index == len(pairs):
            return True
        tap = pairs[index]
        for step in steps:
            used = set()
            for other in step:
                used |= banks(other)
            if len(step) < units and not (used & banks(tap)):
                step.append(tap)
                if place(index + 1):
                    return True
                step.pop()
        return False

    if not place(0):
        raise SystemExit(f"no conflict-free tap order at {final_taps} taps")
    return [step + [None] * (units - len(step)) for step in steps]


def tap_steps(name, final_taps, bad):
    if name == "FIN":
        return final_steps(final_taps)
    table = BAD_HALFBAND_STEPS if bad else HALFBAND_STEPS
    return table[name]


def build_slots():
    block = BLOCK
    starts = {name: [] for name in FILTERS}
    for base in range(0, FRAME, 16):
        for offset, name in block.items():
            starts[name].append(base + offset)
    slots = [None] * FRAME
    done = {}

    def place(name, lane, sub, earliest):
        steps = STEPS[name]
        start = min(s + FRAME * lag for lag in range(3) for s in starts[name]
                    if s + FRAME * lag >= earliest and slots[s] is None)
        for step in range(steps):
            time = start + step
            slots[time % FRAME] = dict(filter=name, lane=lane, sub=sub, step=step,
                                       lag=time // FRAME, last=step == steps - 1)
        done[(name, lane, sub)] = start + steps - 1

    for sub in range(4):
        for lane in range(LANES):
            arrival = 2 * sub * INPUT_SPACING + 2 * lane
            place("HB3", lane, sub, max(arrival + 3, FIRST_SLOT))
    for name, source in (("HB4", "HB3"), ("HB5", "HB4"), ("FIN", "HB5")):
        for sub in range(OUTPUTS_PER_FRAME[name]):
            for lane in range(LANES):
                ready = done[(source, lane, 2 * sub)] + RESULT_ENQUEUE + 2 + SLACK
                place(name, lane, sub, ready)
    return slots


def newest_index(name, frame, sub):
    # Index of the newest sample in the filter's own line
    return {"HB3": 8 * frame + 2 * sub, "HB4": 4 * frame + 2 * sub,
            "HB5": 2 * frame, "FIN": frame}[name]


def output_index(name, frame, sub):
    return {"HB3": 4 * frame + sub, "HB4": 2 * frame + sub, "HB5": frame, "FIN": frame}[name]


def location(name, lane, index):
    branch, place = (index & 1, index >> 1) if name != "FIN" else (0, index)
    length, base = LINES[name][branch]
    position = place % length
    bank = (position + ODD_BRANCH_BANK_OFFSET * branch + 2 * lane) % BANKS
    address = 16 * lane + base + position // BANKS
    return bank, address


def slot_reads(slot, frame, final_taps, bad):
    name = slot["filter"]
    taps = filter_taps(name, final_taps)
    newest = newest_index(name, frame, slot["sub"])
    distances = []
    for tap in tap_steps(name, final_taps, bad)[slot["step"]]:
        if tap is not None:
            distances += [tap, taps - 1 - tap]
    if name != "FIN" and slot["step"] == CENTRE_STEP[name]:
        distances.append((taps - 1) // 2)
    return [(newest - distance, location(name, slot["lane"], newest - distance))
            for distance in distances]


def check(final_taps, frames, bad, verbose=True):
    slots = build_slots()
    failures = []
    memory = {}
    queue = [None] * QUEUE_DEPTH
    pending = {}
    outputs = {}
    peak = 0

    def fail(message):
        failures.append(message)
        if verbose and len(failures) <= 10:
            print(f"  FAIL {message}")

    halfband_cycles = sum(1 for s in slots if s and s["filter"] != "FIN")
    final_cycles = sum(1 for s in slots if s and s["filter"] == "FIN")
    if halfband_cycles > 48 or final_cycles > 16:
        fail(f"budget: {halfband_cycles} halfband and {final_cycles} final cycles")

    delay = READ_DELAY
    for cycle in range(frames * FRAME + delay):
        frame, time = divmod(cycle, FRAME)
        busy = set()

        # Reads of the slot that claims the banks now
        read_frame, read_time = divmod(cycle - delay, FRAME)
        slot = slots[read_time] if cycle >= delay else None
        if slot is not None and read_frame - slot["lag"] >= 0:
            data_frame = read_frame - slot["lag"]
            for index, (bank, address) in slot_reads(slot, data_frame, final_taps, bad):
                if bank in busy:
                    fail(f"frame {read_frame} slot {read_time}: bank {bank} read twice")
                busy.add(bank)
                if index < 0:
                    continue
                held = memory.get((bank, address))
                if held != (slot["filter"], slot["lane"], index):
                    fail(f"frame {read_frame} slot {read_time}: {slot['filter']} lane {slot['lane']} "
                         f"sample {index} not in bank {bank} word {address} (holds {held})")
            if slot["last"]:
                name = slot["filter"]
                index = output_index(name, data_frame, slot["sub"])
                if name == "FIN":
                    outputs.setdefault(slot["lane"], []).append((data_frame, cycle - delay + OUTPUT_DELAY))
                else:
                    line = NEXT_LINE[name]
                    write = (line, slot["lane"], index)
                    pending.setdefault(cycle - delay + RESULT_ENQUEUE, []).append(write)

        # Retire the lowest queue entries whose banks are free
        retired = 0
        for entry in range(QUEUE_DEPTH):
            if queue[entry] is None or retired == RETIRE_PER_CYCLE:
                continue
            line, lane, index = queue[entry]
            bank, address = location(line, lane, index)
            if bank in busy:
                continue
            busy.add(bank)
            memory[(bank, address)] = (line, lane, index)
            queue[entry] = None
            retired += 1

        # Enqueue the input sample, then a result, into the lowest free entries
        arrivals = []
        for lane in range(LANES):
            offset = time - 2 * lane
            if frame < frames and offset >= 0 and offset % INPUT_SPACING == 0:
                arrivals.append(("HB3", lane, INPUT_SPACING * frame + offset // INPUT_SPACING))
        arrivals += pending.pop(cycle, [])
        for write in arrivals:
            if None not in queue:
                fail(f"frame {frame} slot {time}: write queue overflows")
                continue
            queue[queue.index(None)] = write
        peak = max(peak, QUEUE_DEPTH - queue.count(None))

        if verbose and time == FRAME - 1 and (frame + 1) % 8 == 0:
            print(f"  {final_taps} taps: frame {frame + 1} of {frames}, "
                  f"{len(failures)} failures, queue peak {peak}")

    latencies = set()
    for lane, items in outputs.items():
        for data_frame, cycle in items:
            latencies.add(cycle - (FRAME * data_frame + 2 * lane))
        expected = list(range(len(items)))
        if [f for f, _ in items] != expected:
            fail(f"lane {lane}: outputs out of order")
    if len(outputs) != LANES:
        fail("missing lanes at the output")
    return slots, failures, peak, latencies


def slot_table(slots):
    rows = []
    for time, slot in enumerate(slots):
        if slot is None:
            rows.append((time, "idle", "", "", "", ""))
        else:
            rows.append((time, slot["filter"], slot["lane"], slot["sub"], slot["step"], slot["lag"]))
    return rows


def package_text(slots):
    fields = {"filter": [], "lane": [], "sub": [], "step": [], "lag": [], "valid": [], "last": []}
    for slot in slots:
        fields["valid"].append(1 if slot else 0)
        fields["filter"].append(FILTERS.index(slot["filter"]) if slot else 0)
        for key in ("lane", "sub", "step", "lag"):
            fields[key].append(slot[key] if slot else 0)
        fields["last"].append(1 if slot and slot["last"] else 0)

    def array(name, width, values):
        rows = []
        for start in range(0, len(values), 16):
            rows.append(", ".join(f"{width}'d{v}" for v in values[start:start + 16]))
        body = ",\n    ".join(rows)
        return [f"  localparam logic [{width - 1}:0] {name} [0:SLOTS-1] = '{{", f"    {body}", "  };", ""]

    lines = [
        "// Filter array frame schedule, generated by model/array_schedule.py",
        "package array_schedule_pkg;",
        "",
        f"  localparam int SLOTS = {FRAME};",
        f"  localparam int RESULT_ENQUEUE = {RESULT_ENQUEUE};",
        "",
        "  // Operation of each slot",
    ]
    lines += array("SLOT_VALID", 1, fields["valid"])
    lines += array("SLOT_FILTER", 2, fields["filter"])
    lines += array("SLOT_LANE", 2, fields["lane"])
    lines += array("SLOT_SUB", 2, fields["sub"])
    lines += array("SLOT_STEP", 2, fields["step"])
    lines += array("SLOT_LAG", 2, fields["lag"])
    lines += array("SLOT_LAST", 1, fields["last"])

    lines += ["  // Line words per lane, per filter and branch",
              f"  localparam int ODD_BRANCH_BANK_OFFSET = {ODD_BRANCH_BANK_OFFSET};",
              "  function automatic int line_length(int filter, int branch);",
              "    case ({filter[1:0], branch[0]})"]
    for number, name in enumerate(FILTERS):
        for branch, (length, base) in enumerate(LINES[name]):
            lines.append(f"      3'b{number:02b}_{branch}: return {length};")
    lines += ["      default: return 0;", "    endcase", "  endfunction", "",
              "  function automatic int line_base(int filter, int branch);",
              "    case ({filter[1:0], branch[0]})"]
    for number, name in enumerate(FILTERS):
        for branch, (length, base) in enumerate(LINES[name]):
            lines.append(f"      3'b{number:02b}_{branch}: return {base};")
    lines += ["      default: return 0;", "    endcase", "  endfunction", "",
              "  // Step that adds the halfband centre tap",
              "  function automatic int centre_step(int filter);",
              "    case (filter)"]
    for number, name in enumerate(FILTERS[:3]):
        lines.append(f"      {number}: return {CENTRE_STEP[name]};")
    lines += ["      default: return -1;", "    endcase", "  endfunction", ""]

    lines += ["  // Tap of each unit per filter and step, -1 when the unit rests",
              "  function automatic int halfband_tap(int filter, int step, int unit);"]
    lines += ["    case ({filter[1:0], step[1:0], unit[1:0]})"]
    for number, name in enumerate(FILTERS[:3]):
        for step, taps in enumerate(HALFBAND_STEPS[name]):
            for unit, tap in enumerate(taps):
                if tap is not None:
                    lines.append(f"      6'b{number:02b}_{step:02b}_{unit:02b}: return {tap};")
    lines += ["      default: return -1;", "    endcase", "  endfunction", ""]

    lines += ["  function automatic int final_tap(int taps, int step, int unit);",
              "    case (taps)"]
    for taps in range(16, 33, 2):
        table = final_steps(taps)
        entries = []
        for step, row in enumerate(table):
            for unit, tap in enumerate(row):
                if tap is not None:
                    entries.append(f"{step * 4 + unit}: return {tap};")
        lines.append(f"      {taps}: case (step * 4 + unit)")
        lines += [f"        {entry}" for entry in entries]
        lines.append("        default: return -1;")
        lines.append("      endcase")
    lines += ["      default: return -1;", "    endcase", "  endfunction", "", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=72)
    parser.add_argument("--bad", action="store_true", help="put two HB5 pairs that share banks into one step")
    parser.add_argument("--package", help="write the SystemVerilog schedule package here")
    parser.add_argument("--table", action="store_true", help="print the slot table")
    args = parser.parse_args()

    total = 0
    slots = None

    # Check every even length that the array accepts
    for final_taps in range(16, 33, 2):
        print(f"checking {final_taps} taps over {args.frames} frames")
        slots, failures, peak, latencies = check(final_taps, args.frames, args.bad)
        total += len(failures)
        state = "PASS" if not failures else f"FAIL ({len(failures)} conflicts)"
        print(f"{final_taps} taps: {state}, write queue peak {peak} of {QUEUE_DEPTH}, "
              f"latency {sorted(latencies)} cycles")
    if args.table:
        for row in slot_table(slots):
            print("  ".join(str(v) for v in row))
    if args.package and not total:
        with open(args.package, "w") as handle:
            handle.write(package_text(slots))
        print(f"wrote {args.package}")
    print("schedule check", "PASS" if not total else "FAIL")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
