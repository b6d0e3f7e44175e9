#!/usr/bin/env python3
"""Scan shift and memory BIST simulations of the strip's final netlist."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(HERE, "netlist_sim"))

import chains  # noqa: E402
import liberty_models  # noqa: E402
import netlist  # noqa: E402

SLICES = 8
SLICE_CHAINS = 8
TOP_CHAINS = 4
MACRO_MODELS = ["tb/models/cce_sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv"]
MACROS = {"fakeram7_64x256", "fakeregfile_128x64"}

# Macro m of a slice, as in the BIST fail map
MACRO_INDEX = {
    "u_history.u_ram_lo.u_macro": 0,
    "u_history.u_ram_hi.u_macro": 1,
    "u_staging.u_ram_lo.u_macro": 2,
    "u_staging.u_ram_hi.u_macro": 3,
}


class SimulationError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run_command(command, log_path, timeout, env=None):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{command[0]} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise SimulationError(f"{command[0]} is not installed")
    return result.returncode


# Netlists

def netlist_file(path, work, name):
    """A Verilog netlist, written by OpenROAD when path is a database."""
    if not os.path.isfile(path):
        raise SimulationError(f"{path} does not exist")
    if path.endswith(".v"):
        return path
    if not path.endswith(".odb"):
        raise SimulationError(f"{path} is neither a .odb nor a .v file")
    output = os.path.join(work, f"{name}.v")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, NETSIM_ODB=os.path.abspath(path), NETSIM_VERILOG=output)
    script = os.path.join(HERE, "netlist_sim", "write_netlist.tcl")
    log_path = os.path.join(work, f"{name}_write.log")
    status = run_command(["openroad", "-no_splash", "-exit", script], log_path, 600, environment)
    if status != 0 or not os.path.isfile(output) or "[ERROR" in open(log_path).read():
        raise SimulationError(f"OpenROAD could not write {output}, see {log_path}")
    return output


def read_netlists(slice_path, top_path):
    slice_modules = netlist.read(slice_path)
    top_modules = netlist.read(top_path)
    if "cce_slice" not in slice_modules:
        raise SimulationError(f"{slice_path} has no module cce_slice")
    if "vyatka_cce" not in top_modules:
        raise SimulationError(f"{top_path} has no module vyatka_cce")
    slice_module = slice_modules["cce_slice"]
    top_module = top_modules["vyatka_cce"]
    instances = [item for item in top_module.instances if item.master == "cce_slice"]
    if len(instances) != SLICES:
        raise SimulationError(f"{top_path} has {len(instances)} cce_slice instances, expected {SLICES}")
    return slice_module, top_module


def cell_models(modules, platform, work):
    """Models of every standard cell that the netlists use, from the Liberty files."""
    masters = set()
    for module in modules:
        masters |= {item.master for item in module.instances}
    masters -= MACROS | {module.name for module in modules}
    libraries = [path for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_*")))
                 if "_SRAM_" not in path]
    if not libraries:
        raise SimulationError(f"no ASAP7 Liberty files under {platform}/lib/NLDM")
    cells = liberty_models.read_cells(libraries, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise SimulationError(f"no Liberty cell for {', '.join(missing)}")
    output = os.path.join(work, "cells.v")
    with open(output, "w") as handle:
        handle.write(f"// Written by scripts/netlist_sim.py from {', '.join(os.path.basename(p) for p in libraries)}\n")
        for name in sorted(cells):
            handle.write(liberty_models.cell_model(cells[name]))
    return cells, output


def macro_shells(work):
    """Macros with every output unknown, for the scan bench.

    Shift must not depend on the SRAMs, so the scan bench leaves their
    contents out and lets any of their outputs that reaches a chain show up
    as a mismatch or, with Icarus, as an unknown.
    """
    output = os.path.join(work, "macro_shells.v")
    with open(output, "w") as handle:
        handle.write("// Written by scripts/netlist_sim.py from the ports of the macro models in tb/models\n")
        for name in sorted(MACROS):
            text = open(os.path.join(ROOT, "tb", "models", f"{name}.sv")).read()
            header = re.search(r"module\s+" + name + r"\s*\((.*?)\);", text, re.S)
            if header is None:
                raise SimulationError(f"cannot read the ports of tb/models/{name}.sv")
            ports = re.findall(r"(input|output)\s+(?:logic\s+)?(\[[^\]]+\])?\s*(\w+)", header.group(1))
            if not ports:
                raise SimulationError(f"tb/models/{name}.sv has no ports that the shell can copy")
            handle.write(f"module {name} (\n")
            handle.write(",\n".join(f"  {direction} {width} {port}".replace("  ", " ").rstrip()
                                     for direction, width, port in ports))
            handle.write("\n);\n")
            for direction, width, port in ports:
                if direction == "output":
                    handle.write(f"  assign {port} = 'x;\n")
            handle.write("endmodule\n")
    return output


# Simulators

def build_key(command, sources):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()

def build_and_run(simulator, bench, sources, plusargs, work, threads, timeout):
    """Compiles and runs one bench, returns its output lines and the two times."""
    build_log = os.path.join(work, f"{bench}_build.log")
    run_log = os.path.join(work, f"{bench}_run.log")
    start = time.time()
    if simulator == "verilator":
        directory = os.path.join(work, f"{bench}_verilator")
        product = os.path.join(directory, bench)
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--timescale", "1ns/1ps", "--top-module", bench, "-Mdir", directory, "-o", bench] + sources
        seed = next((arg.split("=")[1] for arg in plusargs if arg.startswith("+seed=")), "1")
        executable = [product, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        product = os.path.join(work, f"{bench}.vvp")
        command = ["iverilog", "-g2012", "-o", product, "-s", bench] + sources
        executable = ["vvp", "-n", product]

    # A build of the same sources with the same command is used again
    key = build_key(command, sources)
    key_path = os.path.join(work, f"{bench}_{simulator}.key")
    if os.path.isfile(key_path) and open(key_path).read() == key and os.path.isfile(product):
        log(f"{bench}: the {simulator} build of the same sources is used again")
    else:
        if os.path.isfile(key_path):
            os.remove(key_path)
        if run_command(command, build_log, timeout) != 0:
            raise SimulationError(f"{simulator} could not build {bench}, see {build_log}")
        with open(key_path, "w") as handle:
            handle.write(key)
    built = time.time()

    status = run_command(executable + plusargs, run_log, timeout)
    finished = time.time()
    lines = open(run_log).read().splitlines()
    if status != 0:
        raise SimulationError(f"{bench} exited with {status}, see {run_log}")
    return lines, built - start, finished - built


# Scan shift

def expected_chains(slice_module, top_module, cells, slice_report, top_report):
    """Length, inversion and a structural verdict for each of the 68 chains."""
    slice_stitch = chains.read_report(slice_report)
    top_stitch = chains.read_report(top_report)
    slice_traces = chains.trace_module(slice_module, cells, {}, "test_mode", {}, 0, SLICE_CHAINS)
    inner = {("cce_slice", f"scan_in[{c}]"): trace for c, trace in slice_traces.items()}

    test_mode = [item for item in top_module.instances if item.master == "cce_slice"][0].pins.get("test_mode", [None])[0]
    if test_mode is None:
        raise SimulationError("the slices' test_mode pin is not connected at the top")
    first_top = SLICES * SLICE_CHAINS
    top_traces = chains.trace_module(top_module, cells, {"cce_slice": slice_module}, test_mode, inner,
                                     0, first_top + TOP_CHAINS)

    result = {}
    for index in range(first_top + TOP_CHAINS):
        if index < first_top:
            level = f"slice {index // SLICE_CHAINS}"
            local = index % SLICE_CHAINS
            reported = slice_stitch.get(local)
            own_trace = slice_traces[local]
        else:
            level = "top"
            local = index
            reported = top_stitch.get(index)
            own_trace = top_traces[index]
        problems = []
        if reported is None:
            problems.append(f"chain {local} is missing from the scan_chains report")
            reported = []
        flops = sum(1 for kind, _ in reported if kind == "flop")
        lockups = sum(1 for kind, _ in reported if kind == "lockup")

        inversions = flops
        trace = top_traces[index]
        if isinstance(own_trace, chains.ChainError):
            problems.append(f"netlist trace: {own_trace}")
        elif isinstance(trace, chains.ChainError):
            problems.append(f"netlist trace at the top: {trace}")
        else:
            stages, inversions, end = trace
            if chains.scan_index(end) != index:
                problems.append(f"scan_in[{index}] arrives at {end}")
            difference = chains.compare(own_trace[0], reported)
            if difference:
                problems.append(f"order differs from scan_chains.txt at {difference}")
        if flops == 0:
            problems.append("no scan flops")
        result[index] = {"level": level, "local": local, "flops": flops, "lockups": lockups,
                         "invert": inversions % 2, "problems": problems}

    # Scan flops that no scan_in reaches, and the flops left out of scan
    leftovers = []
    for name, module, traces in (("slice", slice_module, slice_traces.values()),
                                 ("top", top_module, [top_traces[i] for i in range(first_top, first_top + TOP_CHAINS)])):
        chained = set()
        for trace in traces:
            stages = trace.stages if isinstance(trace, chains.ChainError) else trace[0]
            chained |= {stage for kind, stage in stages if kind == "flop"}
        scan_flops = {item.name for item in module.instances if item.master.startswith("SDFH")}
        unchained = sorted(scan_flops - chained)
        plain = {}
        for item in module.instances:
            cell = cells.get(item.master)
            if cell is not None and cell.flop is not None and not item.master.startswith("SDFH"):
                plain[item.master] = plain.get(item.master, 0) + 1
        leftovers.append((name, len(scan_flops), unchained, plain))
    return result, leftovers


def _skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def _instance_span(text, name):
    """Start and end of one instance's connection list, from '(' to its ')'."""
    header = re.compile(r"(?m)^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(")
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise SimulationError(f"instance {name} appears {len(matches)} times in the netlist")
    start = matches[0].end() - 1
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = _skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return start, position + 1
        position += 1
    raise SimulationError(f"instance {name} has no end")


def _pin_span(text, start, end, pin):
    """Start and end of the net text inside .PIN( ) of one instance."""
    position = start + 1
    depth = 1
    while position < end:
        character = text[position]
        if character == "\\":
            position = _skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == "." and depth == 1:
            match = re.compile(r"\.(\w+)\s*\(").match(text, position)
            if match and match.group(1) == pin:
                inner = match.end()
                close = inner
                while text[close] != ")":
                    close = _skip_escaped(text, close) if text[close] == "\\" else close + 1
                return inner, close
        position += 1
    raise SimulationError(f"no .{pin}( ) in the instance at character {start}")


def break_chain(path, report, chain, work, name):
    """A copy of a netlist in which one flop of a chain is bypassed.

    The SI of a flop in the middle of the chain is moved to the net on its
    predecessor's SI. The chain then shifts one cycle short with the opposite
    polarity, and the bypassed flop's output reaches no chain stage.
    """
    stages = chains.read_report(report).get(chain)
    if not stages:
        raise SimulationError(f"chain {chain} is not in {report}")
    position = next((index for index in range(len(stages) // 2, len(stages))
                     if stages[index][0] == "flop" and stages[index - 1][0] == "flop"), None)
    if position is None:
        raise SimulationError(f"chain {chain} has no two flops in a row past its middle")
    bypassed = stages[position - 1][1]
    moved = stages[position][1]

    text = open(path).read()
    source_start, source_end = _instance_span(text, bypassed)
    net_start, net_end = _pin_span(text, source_start, source_end, "SI")
    net = text[net_start:net_end].strip()
    target_start, target_end = _instance_span(text, moved)
    old_start, old_end = _pin_span(text, target_start, target_end, "SI")
    old = text[old_start:old_end].strip()
    text = text[:old_start] + net + " " * net.startswith("\\") + text[old_end:]

    output = os.path.join(work, f"{name}_broken.v")
    with open(output, "w") as handle:
        handle.write(text)
    log(f"broken chain {chain} of {name}: SI of {moved} moved from {old} to {net}, bypassing {bypassed}")
    return output


def scan(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    slice_path = netlist_file(arguments.slice, work, "cce_slice")
    top_path = netlist_file(arguments.top, work, "vyatka_cce")

    # Bad input: one bypassed flop, in the slice (every slice) or at the top
    if arguments.break_chain:
        level, _, number = arguments.break_chain.partition(",")
        if level == "slice" and number.isdigit() and int(number) < SLICE_CHAINS:
            slice_path = break_chain(slice_path, arguments.slice_chains, int(number), work, "cce_slice")
        elif level == "top" and number.isdigit() and 0 <= int(number) - SLICES * SLICE_CHAINS < TOP_CHAINS:
            top_path = break_chain(top_path, arguments.top_chains, int(number), work, "vyatka_cce")
        else:
            raise SimulationError(f"'{arguments.break_chain}' is not slice,0-7 or top,64-67")

    slice_module, top_module = read_netlists(slice_path, top_path)
    cells, models = cell_models([slice_module, top_module], arguments.platform, work)
    expected, leftovers = expected_chains(slice_module, top_module, cells, arguments.slice_chains,
                                          arguments.top_chains)
    prepared = time.time() - started

    expected_path = os.path.join(work, "expected_chains.txt")
    with open(expected_path, "w") as handle:
        for index, chain in sorted(expected.items()):
            handle.write(f"{index} {chain['flops']} {chain['invert']}\n")

    sources = [macro_shells(work), models, slice_path, top_path, os.path.join(ROOT, "tb", "netlist", "scan_tb.sv")]
    plusargs = [f"+expected={expected_path}", f"+seed={arguments.seed}", f"+shift_period={arguments.shift_period}"]
    lines, build_time, run_time = build_and_run(arguments.simulator, "scan_tb", sources, plusargs, work,
                                                arguments.threads, arguments.timeout)

    simulated = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) invert (\d+) measured (-?\d+) polarity (\d+) "
                         r"compared (\d+) mismatches (\d+) unknown (\d+) (PASS|FAIL)$", line)
        if match:
            simulated[int(match.group(1))] = match
        elif line.startswith("FAIL"):
            log(line)

    failures = 0
    log("")
    log(f"{'chain':>5}  {'level':<8} {'flops':>5} {'lockups':>7} {'invert':>6} {'measured':>8} "
        f"{'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
    for index, chain in sorted(expected.items()):
        match = simulated.get(index)
        problems = list(chain["problems"])
        if match is None:
            problems.append("no result from the simulation")
            measured = compared = mismatches = unknown = "-"
        else:
            measured, compared, mismatches, unknown = match.group(4), match.group(6), match.group(7), match.group(8)
            if match.group(9) != "PASS":
                problems.append(f"simulation: measured {measured} polarity {match.group(5)}, "
                                f"{mismatches} mismatches, {unknown} unknown")
        verdict = "PASS" if not problems else "FAIL"
        failures += verdict == "FAIL"
        log(f"{index:>5}  {chain['level']:<8} {chain['flops']:>5} {chain['lockups']:>7} {chain['invert']:>6} "
            f"{measured:>8} {compared:>8} {mismatches:>8} {unknown:>7}  {verdict}")
        for problem in problems:
            log(f"       {problem}")

    log("")
    stray = 0
    for name, count, unchained, plain in leftovers:
        without = ", ".join(f"{master} {number}" for master, number in sorted(plain.items())) or "none"
        log(f"{name}: {count} scan flops, {len(unchained)} reached from no scan_in; flops without scan: {without}")
        for flop in unchained[:10]:
            log(f"       not reached: {flop}")
        stray += len(unchained)

    bench_passed = any(line == "SCAN PASS" for line in lines)
    log("")
    log(f"netlists and models {prepared:.0f} s, {arguments.simulator} build {build_time:.0f} s, run {run_time:.0f} s")
    if failures or stray or not bench_passed or len(simulated) != len(expected):
        reasons = [f"{failures} of {len(expected)} chains failed"]
        if stray:
            reasons.append(f"{stray} scan flops reached from no scan_in")
        if not bench_passed:
            reasons.append("the bench did not pass")
        log(f"SCAN NETLIST FAIL: {', '.join(reasons)}")
        return 1
    log(f"SCAN NETLIST PASS: {len(expected)} chains")
    return 0


# Memory BIST

def macro_paths(slice_module):
    """Macro index to its instance name in the slice netlist."""
    paths = {}
    for item in slice_module.instances:
        if item.master in MACROS:
            key = item.name.replace("/", ".")
            if key not in MACRO_INDEX:
                raise SimulationError(f"macro {item.name} is not one of the four BIST macros")
            paths[MACRO_INDEX[key]] = item.name
    if sorted(paths) != [0, 1, 2, 3]:
        raise SimulationError(f"the slice netlist holds macros {sorted(paths)}, expected 0 to 3")
    return paths


def parse_macro(text):
    fields = text.split(",")
    if len(fields) < 2:
        raise SimulationError(f"'{text}' is not SLICE,MACRO[,BIT]")
    values = [int(field) for field in fields]
    if not (0 <= values[0] < SLICES and 0 <= values[1] < 4):
        raise SimulationError(f"'{text}': slice 0 to 7 and macro 0 to 3")
    return values


def bist(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    slice_path = netlist_file(arguments.slice, work, "cce_slice")
    top_path = netlist_file(arguments.top, work, "vyatka_cce")
    slice_module, top_module = read_netlists(slice_path, top_path)
    _, models = cell_models([slice_module, top_module], arguments.platform, work)
    paths = macro_paths(slice_module)
    prepared = time.time() - started

    fault_slice, fault_macro, *rest = parse_macro(arguments.fault)
    fault_bit = rest[0] if rest else 5
    width = 256 if fault_macro < 2 else 64
    if not 0 <= fault_bit < width:
        raise SimulationError(f"bit {fault_bit} is outside macro {fault_macro}'s {width} read bits")
    expect_slice, expect_macro, *_ = parse_macro(arguments.expect or arguments.fault)
    fault_path = f"g_slice[{fault_slice}].u_slice.{paths[fault_macro]}"
    expect_map = 1 << (4 * expect_slice + expect_macro)
    if arguments.no_fault:
        fault_path = ""

    sources = [os.path.join(ROOT, path) for path in MACRO_MODELS] + [models, slice_path, top_path,
                                                                     os.path.join(ROOT, "tb", "netlist", "bist_tb.sv")]
    every_path = os.path.commonprefix([name[::-1] for name in paths.values()])[::-1]
    if not every_path or any(name == every_path for name in paths.values()):
        raise SimulationError(f"the macro names {sorted(paths.values())} share no ending that names them all")
    plusargs = [f"+fault_path={fault_path}", f"+every_path={every_path}", f"+fault_bit={fault_bit}",
                f"+expect_map={expect_map:08x}", f"+seed={arguments.seed}"]
    lines, build_time, run_time = build_and_run(arguments.simulator, "bist_tb", sources, plusargs, work,
                                                arguments.threads, arguments.timeout)
    for line in lines:
        if re.match(r"(RUN|FAIL|note|BIST)", line):
            log(line)

    log("")
    log(f"netlists and models {prepared:.0f} s, {arguments.simulator} build {build_time:.0f} s, run {run_time:.0f} s")
    runs = [line for line in lines if line.startswith("RUN ")]
    if "BIST PASS" not in lines or len(runs) != 3 or any(not line.endswith("PASS") for line in runs):
        log("BIST NETLIST FAIL")
        return 1
    log("BIST NETLIST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "bist"])
    parser.add_argument("--slice", required=True, help="the slice's final.odb or its Verilog netlist")
    parser.add_argument("--top", required=True, help="the top's final.odb or its Verilog netlist")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.txt (scan)")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt (scan)")
    parser.add_argument("--break-chain", help="slice,CHAIN or top,CHAIN: bypass one flop of that chain in a copy "
                        "of the netlist (scan)")
    parser.add_argument("--shift-period", type=float, default=10.0, help="clk period in ns while shifting (scan)")
    parser.add_argument("--fault", default="3,1,17", help="SLICE,MACRO[,BIT] of the stuck-at-1 read bit (bist)")
    parser.add_argument("--expect", help="SLICE,MACRO that the fail map must name, the fault's own by default (bist)")
    parser.add_argument("--no-fault", action="store_true", help="leave the second run without a fault (bist)")
    parser.add_argument("--work", required=True, help="folder for the netlists, models and logs")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each tool run in seconds")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()
    if arguments.check == "scan" and not (arguments.slice_chains and arguments.top_chains):
        parser.error("scan needs --slice-chains and --top-chains")
    try:
        return scan(arguments) if arguments.check == "scan" else bist(arguments)
    except (SimulationError, netlist.NetlistError, liberty_models.LibertyError, chains.ChainError, OSError,
            ValueError) as error:
        log(f"{arguments.check.upper()} NETLIST FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
