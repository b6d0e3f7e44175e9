# Power of one sign-off run by class, unit and macro, as reStructuredText tables
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["macro", "sequential", "combinational", "clock"]
TOLERANCE = 0.005

# Enable pins that make an access, by macro master
ENABLES = {
    "fakeregfile_128x64": ["ren_in", "wen_in"],
    "fakeram7_64x256": ["ce_in"],
}
WRITE_ENABLE = {"fakeram7_64x256": "we_in", "fakeregfile_128x64": "wen_in"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$")
LIBRARY_LINE = re.compile(r"^\s*(?:library|cell)\s*\(\s*\"?([\w$]+)\"?\s*\)")

# Cells that the flow adds outside the hierarchy. The clock tree builder names
# a buffer after the net it drives, which can hold a slash.
FLOW_CELLS = [
    (re.compile(r"^(clkbuf|clkload|clk_|delaybuf|eco_clock)"), "(clock tree)"),
    (re.compile(r"^hold\d+$"), "(hold buffers)"),
    (re.compile(r"^(input|output)\d+$"), "(port buffers)"),
    (re.compile(r"^scan_"), "(scan)"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE)"), "(fill, tap and edge cells)"),
]
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    print(f"power_table.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line[:80]!r}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) and value >= 0.0 for value in watts):
            fail(f"{path}:{number}: a power is negative or not finite")
        # The timer's total is the sum of its three parts
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        rows.append((fields[0], fields[1], *watts))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_groups(path):
    # Later lines win, as in the power check: sequential first, then clock
    groups = {}
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the clock session did not finish")
    for line in text.splitlines():
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(2)] = match.group(1)
    if not groups:
        fail(f"{path}: no GROUP line")
    return groups


def read_macro_masters(folder):
    masters = set()
    for path in sorted(folder.glob("macro*.lib")):
        for line in path.read_text().splitlines():
            match = LIBRARY_LINE.match(line)
            if match:
                masters.add(match.group(1))
    if not masters:
        fail(f"{folder}: no macro*.lib")
    return masters


def read_activity(path):
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    tail = None
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: density or duty is not a number: {line[:80]!r}")
            continue
        if line.startswith("foreach {objects setter}"):
            tail = number
            break
        fail(f"{path}:{number}: not an activity line: {line[:80]!r}")
    # The file ends with the loop that applies the values, so a cut file has none
    if tail is None or lines[-1] != "}":
        fail(f"{path}: the loop that applies the activity is missing, so the file is cut short")
    return activity


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    return figures


def macro_additions(entries):
    added = {}
    blocks = set()
    for entry in entries:
        master, _, value = entry.partition("=")
        if not master or not value:
            fail(f"--macro-mw {entry}: expected MASTER=MW or MASTER=REPORT_JSON")
        try:
            added[master] = float(value)
        except ValueError:
            added[master] = read_figures(Path(value)).get("power_mw")
            blocks.add(master)
            if not isinstance(added[master], (int, float)):
                fail(f"{value}: no power_mw")
    return added, blocks


def unit_of(name, is_macro):
    if is_macro and "/" not in name:
        return name
    for pattern, unit in FLOW_CELLS:
        if pattern.match(name):
            return unit
    if "/" not in name:
        return "(other top-level cells)"
    # Copies of one unit in a generate loop share a row
    return INDEX.sub("[*]", name.split("/", 1)[0])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="a sign-off run's folder, as build/signoff/NAME")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW|REPORT_JSON",
                        help="power added to each instance of a macro, as [power] macro_mw or a hardened block's run")
    parser.add_argument("--run", default=None, help="run name for the table titles")
    args = parser.parse_args()

    power = args.folder / "power"
    rows = read_instances(power / "instances.tsv")
    groups = read_groups(power / "clocks.log")
    masters = read_macro_masters(power)
    activity = read_activity(args.folder / "activity" / "activity.tcl")
    figures = read_figures(args.folder / "report.json")
    added, blocks = macro_additions(args.macro_mw)
    run = f", run {args.run}" if args.run else ""

    # A table cut at a line end still parses, so every instance with an annotated pin must be in it
    named = {name.replace("/", ".") for name, *_ in rows}
    missing = sorted({key.rsplit(".", 1)[0] for key in activity if "." in key} - named)
    if missing:
        fail(f"instances.tsv lacks {len(missing)} instances that activity.tcl annotates, as {missing[0]}")

    # Classes
    present = {cell for _, cell, *_ in rows}
    for master in added:
        if master not in masters or master not in present:
            fail(f"--macro-mw {master}: not a macro of this layout")
    sums = {group: [0.0] * 5 for group in CLASSES}
    units = collections.defaultdict(lambda: {group: 0.0 for group in CLASSES})
    counts = collections.Counter()
    unit_counts = collections.Counter()
    macros = []
    for name, cell, internal, switching, leakage, total in rows:
        extra = added.get(cell, 0.0) / 1e3
        group = "macro" if cell in masters else groups.get(name, "combinational")
        if group not in sums:
            fail(f"{name}: class {group} is none of {', '.join(CLASSES)}")
        for index, value in enumerate((internal, switching, leakage, extra, total + extra)):
            sums[group][index] += value
        counts[group] += 1
        unit = unit_of(name, group == "macro")
        units[unit][group] += total + extra
        unit_counts[unit] += 1
        if group == "macro":
            macros.append((name, cell, internal, switching, leakage, extra, total + extra))
    grand = sum(parts[4] for parts in sums.values())

    # Against report.json
    checks = [(f"{group}_power_mw", sums[group][4]) for group in CLASSES] + [("power_mw", grand)]
    misses = []
    class_rows = []
    for (key, watts), group in zip(checks, CLASSES + ["total"]):
        reported = figures.get(key)
        if not isinstance(reported, (int, float)):
            fail(f"report.json has no {key}")
        if abs(watts * 1e3 - reported) > TOLERANCE * abs(reported):
            misses.append(f"{key}: {watts * 1e3:.4f} mW here, {reported:.4f} mW in report.json")
        if group == "total":
            parts = [sum(values[index] for values in sums.values()) for index in range(5)]
            cells = sum(counts.values())
        else:
            parts = sums[group]
            cells = counts[group]
        class_rows.append([group, f"{cells:,}", *[mw(value) for value in parts], f"{reported:.3f}", f"{100 * watts / grand:.1f}"])

    table(f"Power by class{run} (mW)",
          ["class", "cells", "internal", "switching", "leakage", "added", "total", "report.json", "share %"],
          class_rows)

    # Units, largest first
    unit_rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(parts.values())
        unit_rows.append([f"``{unit}``", f"{unit_counts[unit]:,}", *[mw(parts[group]) for group in CLASSES], mw(total),
                          f"{100 * total / grand:.1f}"])
    table(f"Power by unit{run} (mW)",
          ["unit", "cells", *CLASSES, "total", "share %"],
          unit_rows)

    # Macro instances
    macro_rows = [[f"``{name}``", cell, *[mw(value) for value in values]] for name, cell, *values in sorted(macros)]
    table(f"Power by macro{run} (mW)",
          ["instance", "master", "internal", "switching", "leakage", "added", "total"],
          macro_rows)

    # Access rate from the enables' duty
    clock = activity.get("clk")
    if clock is None or clock[0] <= 0.0:
        fail("activity.tcl has no toggling clk port")
    cycles_per_s = clock[0] / 2
    access_rows = []
    for name, cell, *_ in sorted(macros):
        if cell in blocks:
            continue
        if cell not in ENABLES:
            fail(f"{name}: no enable pins known for {cell}")
        prefix = name.replace("/", ".")
        duties = []
        for pin in ENABLES[cell] + [WRITE_ENABLE[cell]]:
            if f"{prefix}.{pin}" not in activity:
                fail(f"activity.tcl has no {prefix}.{pin}")
            duties.append(activity[f"{prefix}.{pin}"][1])
        clocks = [activity.get(f"{prefix}.{pin}") for pin in ("clk", "rclk", "wclk")]
        edges = [f"{density / cycles_per_s:.3f}" for density, _ in filter(None, clocks)]
        enables = duties[:-1]
        # Two enables give only bounds on the cycles with either
        low, high = max(enables), min(1.0, sum(enables))
        rate = f"{low:.3f}" if len(enables) == 1 or math.isclose(low, high) else f"{low:.3f} to {high:.3f}"
        access_rows.append([f"``{name}``", cell,
                            ", ".join(f"{pin} {duty:.3f}" for pin, duty in zip(ENABLES[cell], enables)),
                            f"{duties[-1]:.3f}", rate, " / ".join(edges)])
    if access_rows:
        table(f"Macro access rate{run}",
              ["instance", "master", "enable duty", "write duty", "access rate", "clock-pin edges per cycle"],
              access_rows)

    if misses:
        for miss in misses:
            print(f"power_table.py: {miss} (more than {100 * TOLERANCE:g}% apart)", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
