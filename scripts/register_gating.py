# Register clock gating and clock-tree leaves of one sign-off run, as reStructuredText tables

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
import tempfile

BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"(SDF|DFF)")
LATCH = re.compile(r"(DLL|DHL)")
NAME = ""


class Unreadable(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    header = text.find(");")
    if not text.startswith("module ") or header < 0:
        raise Unreadable(f"{path}: no module header")
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
    for number, part in enumerate(text[header + 2:].split(";")):
        part = part.strip()
        if not part or part == "endmodule" or part.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = statement.match(part)
        if not match:
            raise Unreadable(f"{path}: statement {number} not read: {part[:80]}")
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in connection.findall(pins)})
    return instances


def read_activity(path):
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("foreach "):
                break
            match = line_format.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{number}: not read: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            raise Unreadable(f"{path}: no setter block at the end")
    return activity


def read_power(path):
    power = {}
    with open(path) as lines:
        if next(lines, "").split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = {"internal": float(fields[2]), "switching": float(fields[3]), "total": float(fields[5])}
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: not read: {line.strip()[:80]}")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
    return power


def density(activity, instance, pin):
    name = instance.replace("/", ".") + "." + pin
    if name not in activity:
        raise Unreadable(f"no activity for {instance}/{pin}")
    return activity[name]


def walk_tree(instances, roots):
    """Clock nets from the roots through buffers and clock gates, with their loads."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    nets = []
    gate_of = {}
    root_of = {}
    pending = [(root, None, None, root) for root in roots]
    seen = set()
    while pending:
        net, driver, gate, root = pending.pop()
        if net in seen or net not in loads:
            raise Unreadable(f"clock net {net} is reached twice or has no loads")
        seen.add(net)
        entry = {"net": net, "driver": driver, "gate": gate, "sinks": [], "dummies": [], "buffers": []}
        for name, pin in loads[net]:
            if name == driver:
                continue
            cell, pins = instances[name]
            if cell.startswith("ICG") and pin == "CLK":
                entry["sinks"].append(name)
                pending.append((pins["GCLK"], name, name, root))
            elif BUFFER.match(cell) and pin == "A" and pins.get("Y"):
                entry["buffers"].append(name)
                pending.append((pins["Y"], name, gate, root))
            elif BUFFER.match(cell) and pin == "A":
                entry["dummies"].append(name)
            else:
                entry["sinks"].append(name)
                gate_of[name] = gate
                root_of[name] = root
        nets.append(entry)
    return nets, gate_of, root_of


def group_name(instance):
    base = re.sub(r"\[\d+\]$", "", instance.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", base)


def gate_label(gates):
    if gates == {None}:
        return "tree"
    names = sorted(gate.removesuffix("/u_icg") for gate in gates if gate)
    if None in gates:
        return f"tree and {len(names)} gates"
    if len(names) == 1:
        return names[0]
    return f"{group_name(names[0] + '$')}, {len(names)} gates"


def table(title, header, rows):
    out = [f".. list-table:: {NAME}: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend(("     - " + str(value)).rstrip() for value in row[1:])
    return "\n".join(out) + "\n"


def odb_leaves(odb, roots):
    """Leaf sink counts from a walk of the routed database in OpenROAD, read-only."""
    script = """
read_db {%s}
set pending {%s}
while {[llength $pending]} {
    set net [[ord::get_db_block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out [[$other getNet] getName] }
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $out eq ""} { continue }
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} { lappend pending $out }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { incr sinks }
    }
    if {$sinks} { puts "LEAF [$net getName] $sinks" }
}
puts "WALK DONE"
""" % (odb, " ".join(roots))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    counts = {}
    done = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["LEAF"] and len(fields) == 3 and fields[2].isdigit():
            counts[fields[1].replace("\\", "")] = int(fields[2])
        elif line == "WALK DONE":
            done = True
        elif fields[:1] == ["LEAF"]:
            raise Unreadable(f"openroad walk: not read: {line}")
    if run.returncode or not done:
        raise Unreadable(f"openroad walk failed ({run.returncode}): {run.stderr.strip()[-300:]}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with layout/, activity/ and power/")
    parser.add_argument("--name", help="run name for the table titles; default: the folder's")
    parser.add_argument("--roots", nargs="+", default=["clk"])
    parser.add_argument("--odb", help="routed database whose clock tree must agree with the netlist's")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--wide", type=int, default=16)
    parser.add_argument("--few", type=int, default=4)
    parser.add_argument("--list-uw", type=float, default=10.0)
    args = parser.parse_args()
    global NAME
    NAME = args.name or os.path.basename(os.path.normpath(args.run))

    instances = read_netlist(os.path.join(args.run, "layout", "final.v"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    missing = [name for name in instances if name not in power]
    if missing:
        raise Unreadable(f"{len(missing)} netlist instances have no power, {missing[0]} first")
    period_density = activity[args.roots[0]][0]
    nets, gate_of, root_of = walk_tree(instances, args.roots)

    # Activity of each register
    registers = [name for name, (cell, _) in instances.items() if REGISTER.match(cell)]
    unclocked = [name for name in registers if name not in gate_of]
    if unclocked:
        raise Unreadable(f"{len(unclocked)} registers are not reached from {' '.join(args.roots)}, {unclocked[0]} first")
    figures = {}
    quiet = collections.defaultdict(list)
    for name in registers:
        cell, pins = instances[name]
        output = "QN" if "QN" in pins else "Q"
        clocked = density(activity, name, "CLK")[0] / period_density
        changed = density(activity, name, output)[0] / (period_density / 2)
        data = density(activity, name, "D")[0] / (period_density / 2)
        figures[name] = (clocked, changed)
        if clocked > 0 and changed < 1e-3 and data < 1e-3:
            quiet[cell].append(power[name]["internal"] / clocked)

    # Clock-pin power of each cell, from its registers whose D and Q stay still. A cell
    # with none gets the least internal power per clock of its registers, an upper bound.
    energy = {}
    basis = {}
    for cell in {instances[name][0] for name in registers}:
        clocked = [power[name]["internal"] / figures[name][0] for name in registers
                   if instances[name][0] == cell and figures[name][0] > 0]
        if quiet[cell]:
            energy[cell], basis[cell] = statistics.median(quiet[cell]), f"median of {len(quiet[cell])} still registers"
        elif clocked:
            energy[cell], basis[cell] = min(clocked), f"bound from {len(clocked)} clocked registers"
        else:
            energy[cell], basis[cell] = 0.0, "never clocked"

    # Register groups
    groups = collections.defaultdict(list)
    for name in registers:
        groups[group_name(name)].append(name)
    rows = []
    for group, names in groups.items():
        clock = sum(energy[instances[name][0]] * figures[name][0] for name in names)
        wasted = sum(energy[instances[name][0]] * max(figures[name][0] - figures[name][1], 0) for name in names)
        rows.append({
            "group": group, "flops": len(names), "gates": {gate_of.get(name) for name in names},
            "clocked": statistics.mean(figures[name][0] for name in names),
            "changed": statistics.mean(figures[name][1] for name in names),
            "clock": clock, "wasted": wasted})
    rows.sort(key=lambda row: -row["wasted"])
    header = ["register group", "flops", "clock", "clocked (%)", "Q changes (%)", "clock-pin internal (mW)", "wasted (mW)"]

    def line(row):
        return [f"``{row['group']}``", row["flops"], f"``{gate_label(row['gates'])}``",
                f"{100 * row['clocked']:.1f}", f"{100 * row['changed']:.1f}",
                f"{1e3 * row['clock']:.3f}", f"{1e3 * row['wasted']:.3f}"]

    def total(label, chosen):
        return [label, sum(row["flops"] for row in chosen), "", "", "",
                f"{1e3 * sum(row['clock'] for row in chosen):.3f}", f"{1e3 * sum(row['wasted'] for row in chosen):.3f}"]

    free = [row for row in rows if row["gates"] == {None}]
    print(table("Register groups by wasted clock power", header,
                [line(row) for row in rows[:args.top]]
                + [total(f"free-running, {len(free)} groups", free), total(f"all, {len(rows)} groups", rows)]))
    wide = [row for row in free if row["flops"] >= args.wide]
    print(table(f"Free-running groups of {args.wide} flops or more", header,
                [line(row) for row in wide] or [["none", "", "", "", "", "", ""]]))

    # Registers that load the same net on the same clock hold the same value. Gates with
    # one enable net on one root give the same clock.
    twins = collections.defaultdict(list)
    for name in registers:
        gate = gate_of[name]
        enable = instances[gate][1].get("ENA") if gate else None
        twins[(instances[name][1].get("D"), root_of[name], enable)].append(name)
    pairs = collections.Counter()
    for names in twins.values():
        if len(names) > 1:
            pairs[tuple(sorted({group_name(name) for name in names}))] += len(names) - 1
    print(table("Registers with the same D net and the same clock", ["register groups", "bits"],
                [[", ".join(f"``{group}``" for group in groups), count]
                 for groups, count in pairs.most_common() if count >= args.wide]
                or [["none", ""]]))

    print(table("Clock-pin internal power of a register clocked in every cycle",
                ["cell", "registers", "read from", "power (uW)"],
                [[cell, sum(1 for name in registers if instances[name][0] == cell), basis[cell],
                  f"{1e6 * energy[cell]:.3f}"] for cell in sorted(energy)]))

    # Clock gates, one row for each RTL gate or generate loop of gates
    below = collections.defaultdict(list)
    for entry in nets:
        for name in entry["buffers"] + entry["dummies"]:
            below[entry["gate"]].append(name)
    gates = sorted({entry["gate"] for entry in nets} - {None})
    families = collections.defaultdict(list)
    for gate in gates:
        families[group_name(gate.removesuffix("/u_icg") + "$")].append(gate)
    gate_rows = []
    for family, members in sorted(families.items()):
        flops = sum(1 for name, owner in gate_of.items() if owner in members and REGISTER.match(instances[name][0]))
        tree = [name for gate in members for name in below[gate]]
        gate_rows.append([f"``{family}``", len(members),
                          f"{statistics.mean(100 * density(activity, gate, 'GCLK')[0] / period_density for gate in members):.1f}",
                          flops, f"{1e3 * sum(power[gate]['total'] for gate in members):.3f}", len(tree),
                          f"{1e3 * sum(power[name]['total'] for name in tree):.3f}"])
    print(table("Clock gates", ["gate", "gates", "open (%)", "flops", "gate power (mW)",
                                "tree cells below", "tree power below (mW)"], gate_rows))

    # Clock tree by part
    buffers = {name: entry for entry in nets for name in entry["buffers"]}
    outputs = {entry["net"]: entry for entry in nets}
    dummies = [name for entry in nets for name in entry["dummies"]]

    def is_leaf(name):
        entry = outputs[instances[name][1]["Y"]]
        return bool(entry["sinks"] or entry["dummies"])

    def share(label, names):
        cells = collections.Counter(instances[name][0] for name in names).most_common(2)
        return [label, len(names), ", ".join(f"{cell} x{count}" for cell, count in cells),
                f"{1e3 * sum(power[name]['internal'] for name in names):.3f}",
                f"{1e3 * sum(power[name]['switching'] for name in names):.3f}",
                f"{1e3 * sum(power[name]['total'] for name in names):.3f}"]

    parts = []
    for gated, where in ((False, "ungated"), (True, "below gates")):
        for leaf, kind in ((False, "branch"), (True, "leaf")):
            parts.append(share(f"{kind} buffers, {where}", [name for name, entry in buffers.items()
                                                              if bool(entry["gate"]) == gated and is_leaf(name) == leaf]))
    parts.append(share("of these, delay buffers", [name for name in buffers if "delaybuf" in name]))
    parts.append(share("dummy loads", dummies))
    parts.append(share("clock gates", gates))
    clock_pins = sum(row["clock"] for row in rows)
    parts.append(["register clock pins", len(registers), "", f"{1e3 * clock_pins:.3f}", "", ""])
    print(table("Clock tree", ["part", "cells", "main cells", "internal (mW)", "switching (mW)", "total (mW)"], parts))

    # Leaves
    driven = [entry for entry in nets if (entry["sinks"] or entry["dummies"]) and entry["driver"] in buffers]
    ranges = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 8), (9, 16), (17, 24), (25, 10 ** 6)]
    print(table("Leaf buffers by sinks", ["sinks", "leaf buffers", "buffer power (mW)"], [
        [f"{low}" if low == high else f"{low} to {high}" if high < 10 ** 6 else f"{low} or more",
         sum(1 for entry in driven if low <= len(entry["sinks"]) <= high),
         f"{1e3 * sum(power[entry['driver']]['total'] for entry in driven if low <= len(entry['sinks']) <= high):.3f}"]
        for low, high in ranges]))

    def sink_kind(entry):
        kinds = sorted({kind_of(instances[name][0]) for name in entry["sinks"]})
        return " and ".join(kinds) if kinds else "dummy load only"

    few = [entry for entry in driven if len(entry["sinks"]) <= args.few]
    categories = collections.defaultdict(list)
    for entry in few:
        categories[(sink_kind(entry), "below a gate" if entry["gate"] else "ungated")].append(entry)
    print(table(f"Leaf buffers with {args.few} sinks or fewer", [
        "sinks", "tree", "leaves", "sinks in all", "buffer cells", "buffer power (mW)"], [
        [kind, where, len(entries), sum(len(entry["sinks"]) for entry in entries),
         ", ".join(f"{cell} x{count}" for cell, count in
                   collections.Counter(instances[entry["driver"]][0] for entry in entries).most_common(2)),
         f"{1e3 * sum(power[entry['driver']]['total'] for entry in entries):.3f}"]
        for (kind, where), entries in sorted(categories.items(), key=lambda item: -sum(
            power[entry["driver"]]["total"] for entry in item[1]))]))
    listed = sorted((entry for entry in few if power[entry["driver"]]["total"] >= args.list_uw * 1e-6),
                    key=lambda entry: -power[entry["driver"]]["total"])
    print(table(f"Leaf buffers with {args.few} sinks or fewer drawing {args.list_uw:g} uW or more", [
        "leaf net", "buffer cell", "sinks", "dummy loads", "clocked (%)", "buffer power (uW)"], [
        [f"``{entry['net']}``", instances[entry["driver"]][0], f"{sink_kind(entry)} ({len(entry['sinks'])})",
         len(entry["dummies"]), f"{100 * density(activity, entry['driver'], 'A')[0] / period_density:.1f}",
         f"{1e6 * power[entry['driver']]['total']:.1f}"] for entry in listed]))
    print(f"{len(driven)} leaf buffers drive {sum(len(entry['sinks']) for entry in driven)} sinks. "
          f"The {len(few)} with {args.few} sinks or fewer draw "
          f"{1e3 * sum(power[entry['driver']]['total'] for entry in few):.3f} mW in their buffers.\n")

    if args.odb:
        counts = odb_leaves(args.odb, args.roots)
        netlist_counts = {entry["net"]: len(entry["sinks"]) for entry in nets if entry["sinks"]}
        differ = [net for net in set(counts) | set(netlist_counts) if counts.get(net) != netlist_counts.get(net)]
        if differ:
            raise Unreadable(f"database and netlist trees differ on {len(differ)} nets, {sorted(differ)[0]} first")
        print(f"database walk: {len(counts)} leaf nets, the same sinks as the netlist's")


def kind_of(cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "flops"
    if LATCH.match(cell):
        return "latches"
    return cell


if __name__ == "__main__":
    try:
        main()
    except (OSError, Unreadable, KeyError, StopIteration) as error:
        print(f"register_gating.py: {error}", file=sys.stderr)
        sys.exit(1)
