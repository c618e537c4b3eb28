#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

PLATFORM_LIB = os.environ.get("ASAP7_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CLOCK_PORTS = {"clk", "pclk"}
HIGH_PORTS = {"scan_en", "test_mode", "rst_n", "presetn"}
MARGIN_CYCLES = 256


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log_path, seconds=3600):
    say("running " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} did not finish within {seconds} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise Failure(f"{command[0]} exited with status {result.returncode} (log {log_path})")


# Compare names without escapes, as odb and the netlist writer escape them differently
def clean_name(name):
    return name.strip().replace("\\", "")


# Read modules, ports and instances of a structural netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "endmodule", "always", "initial",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def read_netlist(path, modules):
    current = None
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                name = re.match(r"module\s+(\\\S+|[\w$]+)", stripped).group(1)
                current = {"ports": {}, "instances": {}}
                modules[clean_name(name)] = current
                continue
            if current is None or stripped.startswith("//"):
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            port = PORT.match(line)
            if port:
                width = 1
                if port.group(2):
                    width = abs(int(port.group(3)) - int(port.group(4))) + 1
                for name in port.group(5).split(","):
                    current["ports"][clean_name(name)] = (port.group(1), width)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                current["instances"][clean_name(instance.group(2))] = instance.group(1)
                if not re.search(r"\(\s*\)\s*;", line):
                    current.setdefault("connected", set()).add(instance.group(1))


def find_cell(modules, top, instance):
    instances = modules[top]["instances"]
    if instance in instances:
        return instances[instance]
    for separator in ("/", "."):
        parts = instance.split(separator)
        for cut in range(1, len(parts)):
            head = separator.join(parts[:cut])
            rest = separator.join(parts[cut:])
            if head in instances and instances[head] in modules:
                cell = find_cell(modules, instances[head], rest)
                if cell:
                    return cell
    return None


def cell_kind(cell):
    if re.match(r"(SDF|DFF)", cell):
        return "flop"
    if re.match(r"(DLL|DHL)", cell):
        return "latch"
    return "other"


def read_flag(text, path, number):
    flag = text.lower()
    if flag not in ("0", "1", "yes", "no", "true", "false"):
        raise Failure(f"{path}:{number}: inverted must be 0 or 1, read {text!r}")
    return flag in ("1", "yes", "true")


# Read a chain file
# A line is "chain position instance [clock] inverted", where inverted is 1 when the position's output holds the
# complement of the bit that entered at scan_in. A line whose instance is a port of the top gives the polarity at
# that port. A line "router chain segment instance router_chain" says that the chain passes a router chain there.
def read_chains(path, modules, top, polarity):
    rows = {}
    segments = {}
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = [field for field in re.split(r"[\s,]+", text) if field]
            if fields[0].lower() == "chain":
                continue
            try:
                if fields[0] == "router" and len(fields) == 5:
                    segments.setdefault(int(fields[1]), []).append((int(fields[2]), clean_name(fields[3]),
                                                                    int(fields[4])))
                    continue
                if len(fields) not in (4, 5):
                    raise ValueError
                chain = int(fields[0])
                position = int(fields[1])
            except ValueError:
                raise Failure(f"{path}:{number}: expected chain, position, instance, [clock,] inverted, "
                              f"read {line.strip()!r}")
            rows.setdefault(chain, []).append((position, clean_name(fields[2]), read_flag(fields[-1], path, number)))

    expected = {}
    ports = modules[top]["ports"]
    for chain, entries in sorted(rows.items()):
        modules[top].setdefault("chain_rows", {})[chain] = sorted(entries)
        entries.sort()
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            raise Failure(f"chain {chain}: positions are not 0 to {len(entries) - 1} without gaps")
        flops = 0
        latches = 0
        parity = False
        inverted_out = None
        for position, instance, inverted in entries:
            if re.sub(r"\[\d+\]$", "", instance) in ports:
                if position != len(entries) - 1:
                    raise Failure(f"chain {chain} position {position}: the port {instance} is not the last position")
                inverted_out = inverted
                continue
            cell = find_cell(modules, top, instance)
            if cell is None:
                raise Failure(f"chain {chain} position {position}: {instance} is not in the netlist")
            kind = cell_kind(cell)
            if kind == "other":
                raise Failure(f"chain {chain} position {position}: {instance} is a {cell}, not a flop or latch")
            flops += kind == "flop"
            latches += kind == "latch"
            parity ^= inverted
            last_inverted = inverted
        if polarity == "stage":
            inverted_out = parity
        elif inverted_out is None:
            inverted_out = last_inverted
        expected[chain] = (flops, inverted_out, latches)
    return expected, segments


# Add the router chains that each block chain passes
def add_segments(expected, segments, modules, top, router_expected):
    for chain, entries in sorted(segments.items()):
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise Failure(f"chain {chain}: router segments are not 0 to {len(entries) - 1} without gaps")
        flops, inverted, latches = expected.get(chain, (0, False, 0))
        for _, instance, router_chain in entries:
            if find_cell(modules, top, instance) != "router":
                raise Failure(f"chain {chain}: {instance} is not a router instance")
            if router_chain not in router_expected:
                raise Failure(f"chain {chain}: the router chain file has no chain {router_chain}")
            segment = router_expected[router_chain]
            flops += segment[0]
            inverted ^= segment[1]
            latches += segment[2]
        expected[chain] = (flops, inverted, latches)
        say(f"chain {chain}: passes {len(entries)} router chains")


# Read the pins of the buffers, inverters, latches and flops of one module
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
TRACED = re.compile(r"(BUF|HB|INV|CKINV|DLL|SDF|DFF)")


def read_pins(path, module):
    drivers = {}
    inputs = {}
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
    found = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        return drivers, inputs
    for statement in found.group(1).split(";"):
        match = STATEMENT.match(statement)
        if not match or not TRACED.match(match.group(1)):
            continue
        cell = match.group(1)
        pins = {pin: clean_name(net) for pin, net in PIN.findall(match.group(3))}
        instance = clean_name(match.group(2))
        inputs[instance] = (cell, pins)
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (instance, cell)
    return drivers, inputs


# Follow a net back through buffers, inverters and latches to a flop or a port, counting inversions
def trace_back(net, drivers, inputs):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions
        instance, cell = drivers[net]
        if re.match(r"(SDF|DFF)", cell):
            return instance, inversions
        pins = inputs[instance][1]
        if re.match(r"(INV|CKINV)", cell):
            inversions += 1
        net = pins.get("D" if cell.startswith("DLL") else "A")
        if net is None:
            return instance, inversions
    return net, inversions


# Check that each chain's order and polarity in the file match the netlist
def check_order(path, modules, top, polarity):
    drivers, inputs = read_pins(path, top)
    problems = 0
    checked = 0
    if not inputs:
        return problems, checked
    cells = modules[top]["instances"]
    for chain, entries in sorted(modules[top].get("chain_rows", {}).items()):
        previous = f"scan_in[{chain}]"
        previous_inverted = False
        for position, instance, inverted in entries:
            if instance not in cells or cell_kind(cells[instance]) != "flop":
                continue
            if instance not in inputs:
                say(f"chain {chain} position {position}: the pins of {instance} were not read from {path}")
                problems += 1
                continue
            checked += 1
            source, inversions = trace_back(inputs[instance][1].get("SI", ""), drivers, inputs)
            wanted = previous_inverted ^ bool(inversions % 2) ^ True
            if source != previous:
                say(f"chain {chain} position {position}: SI of {instance} comes from {source}, not {previous}")
                problems += 1
            elif polarity == "cumulative" and inverted != wanted:
                say(f"chain {chain} position {position}: inverted is {int(inverted)} in the file, {int(wanted)} "
                    f"in the netlist")
                problems += 1
            previous = instance
            previous_inverted = inverted
    return problems, checked


def liberty_files(cells):
    flavors = sorted({match.group(1) for cell in cells
                      for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", cell)] if match})
    files = []
    for flavor in flavors:
        for family in FAMILIES:
            pattern = f"asap7sc7p5t_{family}_{FLAVORS[flavor]}_TT_nldm_*.lib*"
            found = sorted(glob.glob(os.path.join(PLATFORM_LIB, pattern)))
            if not found:
                raise Failure(f"no {family} {FLAVORS[flavor]} Liberty file in {PLATFORM_LIB}")
            files.append(found[0])
    return files


# Build cell models from the kit's Liberty at run time, leaving out the clock gates
def write_cell_models(cells, out):
    models = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as commands:
        for path in liberty_files(cells):
            source = path
            if path.endswith(".gz"):
                source = os.path.join(out, os.path.basename(path)[:-3])
                subprocess.run(f"gzip -dc '{path}' > '{source}'", shell=True, check=True)
            commands.write(f"read_liberty -ignore_miss_func {source}\n")
        commands.write("delete ICG*\n")
        commands.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "cells.log"))
    return models


def write_netlist_from_db(database, path, out):
    script = os.path.join(out, os.path.basename(path) + ".tcl")
    with open(script, "w") as commands:
        commands.write(f"read_db {database}\nwrite_verilog {path}\n")
    run(["openroad", "-exit", "-no_splash", "-no_init", script], path + ".log")


def write_bench(modules, top, chain_count, out):
    ports = modules[top]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure(f"{top} has no scan_in or scan_out port")
    width = ports["scan_in"][1]
    if width < chain_count:
        raise Failure(f"{top} has {width} scan inputs for {chain_count} chains")
    declarations = []
    connections = []
    # Clock every domain from one shift clock, hold the resets off and scan on, and tie the other inputs low
    for name, (direction, bits) in ports.items():
        if name in ("scan_in", "scan_out"):
            continue
        signal = f"pin_{name}"
        declarations.append(f"  logic [{bits - 1}:0] {signal};")
        connections.append(f"    .{name} ({signal})")
        if direction != "input":
            continue
        if name in CLOCK_PORTS:
            declarations.append(f"  assign {signal} = {{{bits}{{clock}}}};")
        elif name == "scan_en":
            declarations.append(f"  assign {signal} = scan_enable;")
        elif name in HIGH_PORTS:
            declarations.append(f"  assign {signal} = '1;")
        else:
            declarations.append(f"  assign {signal} = '0;")
    connections.append("    .scan_in (scan_in)")
    connections.append("    .scan_out (scan_out)")
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as text:
        text.write(f"""// Scan shift bench, written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int HOLD_CYCLES = 16;
  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [{width - 1}:0] scan_in = '0;
  logic [{width - 1}:0] scan_out;
{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  // Shift at 100 MHz with every clock in phase
  always #5 clock = ~clock;

  // Sample scan_out late in the low phase, after the lockup latches have opened, then drive the next bits
  initial begin
    int cycles;
    int seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #4;
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
      scan_in = {width}'($urandom);
    end
    $display("SHIFT END");

    // Drop scan_en and leave scan_in unknown: every scan_out must then stay low
    scan_enable = 1'b0;
    scan_in = 'x;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(posedge clock);
      #4;
      $display("HOLD %0d %b", cycle, scan_out);
    end
    $display("HOLD END");
    $finish;
  end
endmodule
""")
    return bench, width


def analyse(log_path, expected):
    inputs = []
    outputs = []
    ended = False
    with open(log_path) as log:
        for line in log:
            if line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT "):
                _, _, scan_in, scan_out = line.split()
                if re.search(r"[xXzZ]", scan_out):
                    outputs.append(None)
                else:
                    outputs.append(int(scan_out, 16))
                inputs.append(int(scan_in, 16))
    if not ended:
        raise Failure(f"the simulation ended early (log {log_path})")

    # Check that scan_out stays low while scan_en is low, whatever scan_in carries
    hold_lines = []
    hold_ended = False
    with open(log_path) as log:
        for line in log:
            if line.startswith("HOLD END"):
                hold_ended = True
            elif line.startswith("HOLD "):
                hold_lines.append(line.split()[2])
    if not hold_ended or not hold_lines:
        raise Failure(f"the scan_en low phase did not run (log {log_path})")
    hold_failed = [value for value in hold_lines if set(value) != {"0"}]
    if hold_failed:
        say(f"scan_en low: FAIL, scan_out was {hold_failed[0]} in {len(hold_failed)} of {len(hold_lines)} cycles")
    else:
        say(f"scan_en low: every scan_out stayed low for {len(hold_lines)} cycles with scan_in unknown")

    # Find the delay and polarity that reproduce each chain's input at its output
    # A bit driven after the sample of cycle n enters the chain at the next edge, so it reaches scan_out in
    # cycle n + length.
    cycles = len(inputs)
    failed = []
    for chain, (length, inverted, latches) in sorted(expected.items()):
        bits_in = [(value >> chain) & 1 for value in inputs]
        bits_out = [None if value is None else (value >> chain) & 1 for value in outputs]
        found = None
        for delay in range(0, cycles - MARGIN_CYCLES + 1):
            for polarity in (0, 1):
                if all(bits_out[n] is not None and bits_out[n] == bits_in[n - delay] ^ polarity
                       for n in range(delay, cycles)):
                    found = (delay, polarity)
                    break
            if found:
                break
        wanted = f"{length} flops, {'inverted' if inverted else 'not inverted'}"
        if found is None:
            say(f"chain {chain}: FAIL, scan_out matches scan_in at no delay up to {cycles - MARGIN_CYCLES} cycles "
                f"(expected {wanted})")
            failed.append(chain)
        elif found != (length, int(inverted)):
            say(f"chain {chain}: FAIL, measured {found[0]} stages, {'inverted' if found[1] else 'not inverted'} "
                f"(expected {wanted})")
            failed.append(chain)
        else:
            say(f"chain {chain}: {found[0]} stages, {'inverted' if found[1] else 'not inverted'}, as expected "
                f"({cycles - found[0]} bits compared)")
    if hold_failed:
        failed.append("scan_en low")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=["router", "noc_row"], help="take the level's final database and chain file")
    parser.add_argument("--netlist", help="structural netlist of the top")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--chains", help="chain file: chain, position, instance, inverted")
    parser.add_argument("--extra", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--router-netlist", help="router netlist, for a row netlist")
    parser.add_argument("--router-chains", help="router chain file, for a row netlist")
    parser.add_argument("--database", help="database of the level, in place of its final.odb")
    parser.add_argument("--router-database", help="router database, in place of build/router/final.odb")
    parser.add_argument("--polarity", choices=["cumulative", "stage"], default="cumulative",
                        help="inverted gives the polarity at the position's output (cumulative) or of its own stage")
    parser.add_argument("--out", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        out = args.out or os.path.join("build", "sim", "scan_" + (args.level or args.top or "netlist"))
        os.makedirs(out, exist_ok=True)

        # Collect the netlists
        netlists = []
        top = args.top
        chains = args.chains
        extra = list(args.extra)
        if args.level:
            top = top or args.level
            chains = chains or os.path.join("build", args.level, "scan_chains.txt")
            levels = ["router"] if args.level == "router" else ["noc_row", "router"]
            for level in levels:
                given = args.netlist if level == args.level else args.router_netlist
                if given:
                    netlists.append(given)
                    continue
                database = args.database if level == args.level else args.router_database
                database = database or os.path.join("build", level, "final.odb")
                if not os.path.isfile(database):
                    raise Failure(f"{database} is missing")
                if shutil.which("openroad") is None:
                    raise Failure("openroad is not on PATH")
                path = os.path.join(out, f"{level}.v")
                write_netlist_from_db(database, path, out)
                netlists.append(path)
            extra.append("models/fakeregfile_64x64.sv")
        elif args.netlist:
            netlists.append(args.netlist)
        router_chains = args.router_chains
        if args.level == "noc_row":
            router_chains = router_chains or os.path.join("build", "router", "scan_chains.txt")
        elif args.router_netlist:
            netlists.append(args.router_netlist)
        if not netlists or not top or not chains:
            raise Failure("give --level, or --netlist, --top and --chains")
        inputs = netlists + extra + [chains, "tb/cells/clock_gate_cells.v"] + ([router_chains] if router_chains else [])
        for path in inputs:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")

        modules = {}
        for path in netlists:
            read_netlist(path, modules)
        if top not in modules:
            raise Failure(f"module {top} is not in {', '.join(netlists)}")
        say(f"{top}: {len(modules[top]['instances'])} instances in {', '.join(netlists)}")

        expected, segments = read_chains(chains, modules, top, args.polarity)
        if segments:
            if not router_chains or "router" not in modules:
                raise Failure(f"{chains} names router chains, and no router netlist and chain file are given")
            router_expected, _ = read_chains(router_chains, modules, "router", args.polarity)
            for chain, (length, inverted, latches) in sorted(router_expected.items()):
                say(f"router chain {chain}: {length} flops{f', {latches} latches' if latches else ''}, "
                    f"{'inverted' if inverted else 'not inverted'} at scan_out ({router_chains})")
            add_segments(expected, segments, modules, top, router_expected)
        if "scan_out" not in modules[top]["ports"]:
            raise Failure(f"{top} has no scan_out port")
        for chain in range(modules[top]["ports"]["scan_out"][1]):
            if chain not in expected:
                raise Failure(f"scan_out[{chain}] ends no chain of {chains}")
        if len(expected) > modules[top]["ports"]["scan_out"][1]:
            raise Failure(f"{chains} lists more chains than {top} has scan_out bits")

        # Check the listed order against the netlist's connections
        problems = 0
        checked = 0
        listed = 0
        for name in (top, "router") if segments else (top,):
            cells = modules[name]["instances"]
            listed += sum(1 for entries in modules[name].get("chain_rows", {}).values()
                          for _, instance, _ in entries if instance in cells and cell_kind(cells[instance]) == "flop")
            for path in netlists:
                found, count = check_order(path, modules, name, args.polarity)
                problems += found
                checked += count
        order_failure = ""
        if problems or checked != listed:
            order_failure = f"{problems} chain positions disagree with the netlist, {checked} of {listed} flops checked"
            say(order_failure)
        else:
            say(f"each of the {checked} listed flops takes its scan input from the position before it")
        for chain, (length, inverted, latches) in sorted(expected.items()):
            say(f"chain {chain}: {length} flops{f', {latches} latches' if latches else ''}, "
                f"{'inverted' if inverted else 'not inverted'} at scan_out ({chains})")

        # Build the simulation
        cells = {cell for module in modules.values() for cell in module["instances"].values() if cell not in modules}
        models = write_cell_models(cells, out)

        # Stand in empty modules for physical cells, and fail on any other cell without a model
        defined = set()
        for path in [models, *extra]:
            with open(path) as text:
                defined.update(re.findall(r"^\s*module\s+([\w$]+)", text.read(), re.M))
        with open("tb/cells/clock_gate_cells.v") as text:
            defined.update(re.findall(r"CLOCK_GATE_CELL\((\w+)\)", text.read()))
        connected = set().union(*(module.get("connected", set()) for module in modules.values()))
        missing = sorted(cells - defined)
        unmodelled = [cell for cell in missing if cell in connected]
        if unmodelled:
            raise Failure(f"no model for {', '.join(unmodelled)}")
        if missing:
            say(f"empty modules for the physical cells {', '.join(missing)}")
            with open(models, "a") as text:
                for cell in missing:
                    text.write(f"module {cell} ();\nendmodule\n")
        bench, _ = write_bench(modules, top, max(expected) + 1, out)

        # Compile without Verilator's data-flow optimisation, which took over 90% of the conversion time on the
        # row netlist
        run(["verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_tb", "-Mdir", os.path.join(out, "obj"), "--build-jobs", str(args.jobs),
             "-o", "scan_shift_tb", models, "tb/cells/clock_gate_cells.v", *extra, *netlists, bench],
            os.path.join(out, "build.log"))

        # Shift and compare
        cycles = max(length for length, _, _ in expected.values()) + MARGIN_CYCLES
        say(f"shifting {cycles} cycles through {len(expected)} chains")
        log_path = os.path.join(out, "shift.log")
        run([os.path.join(out, "obj", "scan_shift_tb"), f"+cycles={cycles}", f"+seed={args.seed}"], log_path, 1800)
        failed = analyse(log_path, expected)
        if failed:
            raise Failure(f"failed on chains or phases: {', '.join(map(str, failed))}")
        if order_failure:
            raise Failure(order_failure)
        print(f"SCAN SHIFT PASS {top}: {len(expected)} chains", flush=True)
        return 0
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        say(str(error))
        print(f"SCAN SHIFT FAIL {args.level or args.top or ''}".rstrip(), flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
