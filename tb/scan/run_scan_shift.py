#!/usr/bin/env python3
"""Trace every scan chain of the assembled dfd_top netlist and shift a random sequence through them all."""

import argparse
import gzip
import hashlib
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

# netlist.py is imported from this folder, which must stay free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Design, NetlistError, module_ports, read_netlists  # noqa: E402

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "dfd_top"
SLICES = 4
LIBERTY_FILES = ("AO_RVT_TT_nldm_211120.lib.gz", "OA_RVT_TT_nldm_211120.lib.gz",
                 "SIMPLE_RVT_TT_nldm_211120.lib.gz", "INVBUF_RVT_TT_nldm_220122.lib.gz",
                 "SEQ_RVT_TT_nldm_220123.lib")
MEMORY_MODELS = ("fakeram_256x64.sv", "fakeram7_64x256.sv", "fakeram7_128x64.sv")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


class CannotRun(Exception):
    pass


def chain_plan():
    """Partition, instance number and clock of each chain (specification, section Test mode)"""
    text = (REPO / "rtl" / "dfd_pkg.sv").read_text()
    counts = {}
    for name in ("SLICE_CHAINS", "SELECTOR_CHAINS", "TOP_CORE_CHAINS", "TOP_FAB_CHAINS"):
        match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CannotRun(f"{name} not found in rtl/dfd_pkg.sv")
        counts[name] = int(match.group(1))
    plan = []
    for number in range(SLICES):
        plan += [("dfd_slice", number, "core_clk")] * counts["SLICE_CHAINS"]
    plan += [("dfd_selector", 0, "core_clk")] * counts["SELECTOR_CHAINS"]
    plan += [(TOP, 0, "core_clk")] * counts["TOP_CORE_CHAINS"]
    plan += [(TOP, 0, "fab_clk")] * counts["TOP_FAB_CHAINS"]
    return plan


# Cell pins and functions from Liberty

LIBERTY_TOKEN = re.compile(
    r"\bcell\s*\(\s*\"?(?P<cell>\w+)\"?\s*\)"
    r"|\bpin\s*\(\s*\"?(?P<pin>\w+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(?P<direction>\w+)\"?"
    r"|\b(?P<attribute>function|next_state|clocked_on|clear|preset)\s*:\s*\"(?P<value>[^\"]*)\""
    r"|\bff\s*\(\s*\"?(?P<state>\w+)\"?\s*,\s*\"?(?P<inverse>\w+)\"?\s*\)"
    r"|\b(?P<group>latch|statetable|clock_gating_integrated_cell)\b"
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = {}
        self.other_state = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        """buffer, inverter, scan_flop, flop, clock_gate, state or logic"""
        if self.clock_gate:
            return "clock_gate"
        if self.other_state:
            return "state"
        if self.flop:
            if {"SI", "SE", "CLK"} <= set(self.directions):
                return "scan_flop"
            return "flop"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function == "!" + inputs[0]:
                return "inverter"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            found = match.groupdict()
            if found["cell"]:
                cell = cells.setdefault(found["cell"], Cell(found["cell"]))
                pin = None
            elif cell is None:
                continue
            elif found["pin"]:
                pin = found["pin"]
            elif found["direction"] and pin:
                cell.directions[pin] = found["direction"]
            elif found["state"]:
                cell.flop.update(state=found["state"], inverse=found["inverse"])
                pin = None
            elif found["attribute"] == "function":
                if pin:
                    cell.functions[pin] = found["value"]
            elif found["attribute"]:
                cell.flop[found["attribute"]] = found["value"]
            elif found["group"] == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif found["group"]:
                cell.other_state = True
    return cells


def kit_libraries():
    """RVT Liberty at TT: every Vt flavour of an ASAP7 cell has the same pins and function"""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set")
    directory = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [directory / ("asap7sc7p5t_" + group) for group in LIBERTY_FILES]
    for path in files:
        if not path.exists():
            raise CannotRun(f"missing Liberty file {path}")
    return files


def cell_library(design, liberty_files):
    """Pin directions and kinds of every cell type the design uses"""
    used = sorted({cell for _, cell, _ in design.cells})
    cells = read_liberty(liberty_files)
    memories = {}
    for name in MEMORY_MODELS:
        memories.update(module_ports(REPO / "macros" / name))
    library = {}
    for name in used:
        if name in memories:
            memory = Cell(name)
            memory.directions = dict(memories[name])
            library[name] = (memory, "memory")
            continue
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", name)
        if not match or match.group(1) + "R" not in cells:
            raise CannotRun(f"no Liberty cell for {name}")
        cell = cells[match.group(1) + "R"]
        kind = cell.classify()
        if kind == "clock_gate" and not {"CLK", "GCLK"} <= set(cell.directions):
            raise CannotRun(f"clock gate {name} lacks CLK or GCLK")
        library[name] = (cell, kind)
    return library


# Connectivity

class Graph:
    def __init__(self, design, library):
        self.design = design
        self.names = []
        self.types = []
        self.kinds = []
        self.pins = []
        self.output_pins = []
        self.driver = {}
        self.loads = {}
        for index, (name, cell_type, pins) in enumerate(design.cells):
            cell, kind = library[cell_type]
            self.names.append(name)
            self.types.append(cell_type)
            self.kinds.append(kind)
            single = {}
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CannotRun(f"{name}: cell {cell_type} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        if bit in self.driver and not bit.startswith("$"):
                            raise CannotRun(f"net {bit} has two drivers, {self.describe(self.driver[bit])} and "
                                            f"{name}/{pin}")
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
                if len(bits) == 1:
                    single[pin] = bits[0]
            self.pins.append(single)
            outputs = cell.outputs()
            if kind == "scan_flop":
                outputs = [pin for pin in ("QN", "Q") if pin in outputs][:1]
            self.output_pins.append(outputs[0] if len(outputs) == 1 else None)
        for net, port in design.inputs.items():
            if net in self.driver:
                raise CannotRun(f"input port {port} is also driven by {self.describe(self.driver[net])}")
            self.driver[net] = ("port", port)

    def describe(self, end):
        index, pin = end
        if index == "port":
            return f"port {pin}"
        return f"{self.names[index]}/{pin} ({self.types[index]})"

    def single_input(self, index):
        inputs = [net for pin, net in self.pins[index].items() if pin != self.output_pins[index]]
        return inputs[0] if len(inputs) == 1 else None

    def follow(self, net, inverted):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters"""
        targets = []
        seen = set()
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.design.outputs.get(net, []):
                if port.startswith("scan_out["):
                    targets.append(("port", port, inverted))
            for index, pin in self.loads.get(net, []):
                kind = self.kinds[index]
                if kind == "scan_flop" and pin == "SI":
                    targets.append(("flop", index, inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.pins[index].get(self.output_pins[index])
                    if output is not None:
                        stack.append((output, inverted ^ (kind == "inverter")))
        return targets

    def clock_source(self, net, memo):
        """The clock port behind a clock pin, through buffers, inverters and clock gates"""
        path = []
        inverted = False
        result = None
        for _ in range(200):
            if net in memo:
                source, flipped = memo[net]
                result = (source, flipped ^ inverted)
                break
            path.append((net, inverted))
            end = self.driver.get(net)
            if end is None:
                result = (f"undriven net {net}", inverted)
                break
            index, pin = end
            if index == "port":
                result = (pin, inverted)
                break
            kind = self.kinds[index]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.single_input(index)
            elif kind == "clock_gate" and pin == "GCLK":
                net = self.pins[index].get("CLK")
            else:
                result = (f"{self.describe(end)}", inverted)
                break
            if net is None:
                result = (f"unconnected input of {self.names[index]}", inverted)
                break
        if result is None:
            result = ("a clock path of over 200 cells", inverted)
        for step_net, step_inverted in path:
            memo[step_net] = (result[0], result[1] ^ step_inverted)
        return result


def clock_name(source):
    name, inverted = source
    return ("~" if inverted else "") + name


def trace_chains(graph, chains):
    """Follows each chain from scan_in to scan_out; returns one record a chain and the flops it visited"""
    visited = set()
    records = []
    memo = {}
    for chain in range(chains):
        record = {"chain": chain, "flops": [], "problems": [], "inverted": False, "end": None}
        port = f"scan_in[{chain}]"
        net = next((net for net, name in graph.design.inputs.items() if name == port), None)
        if net is None:
            record["problems"].append(f"no port {port}")
            records.append(record)
            continue
        inverted = False
        while True:
            targets = graph.follow(net, inverted)
            if not targets:
                last = graph.names[record["flops"][-1]] if record["flops"] else port
                record["problems"].append(f"does not reach scan_out[{chain}]: nothing scan-connected after {last}")
                break
            if len(targets) > 1:
                names = [target[1] if target[0] == "port" else graph.names[target[1]] for target in targets[:4]]
                record["problems"].append(f"forks after {len(record['flops'])} flops into {', '.join(names)}")
                break
            kind, target, inverted = targets[0]
            if kind == "port":
                record["end"] = target
                if target != f"scan_out[{chain}]":
                    record["problems"].append(f"ends on {target}, not scan_out[{chain}]")
                break
            if target in visited:
                record["problems"].append(f"reaches {graph.names[target]} a second time")
                break
            visited.add(target)
            record["flops"].append(target)
            output = graph.output_pins[target]
            net = graph.pins[target].get(output)
            if net is None:
                record["problems"].append(f"{graph.names[target]} has no {output} connection")
                break
            inverted ^= output == "QN"
        record["inverted"] = inverted
        record["clocks"] = sorted({clock_name(graph.clock_source(graph.pins[index].get("CLK"), memo))
                                   for index in record["flops"]})
        records.append(record)
    return records, visited


def check_chains(graph, records, plan):
    design = graph.design
    slices = sorted(prefix[:-1] for prefix, module in design.partitions.items() if module == "dfd_slice")
    selectors = sorted(prefix[:-1] for prefix, module in design.partitions.items() if module == "dfd_selector")
    for record in records:
        module, number, clock = plan[record["chain"]]
        flops = record["flops"]
        if len(record["clocks"]) > 1:
            record["problems"].append("mixes clocks " + ", ".join(record["clocks"]))
        elif record["clocks"] and record["clocks"][0] != clock:
            record["problems"].append(f"clocked by {record['clocks'][0]}, the specification gives {clock}")
        if flops and re.search(r"first_stage", graph.names[flops[-1]].rsplit("/", 1)[-1]):
            record["problems"].append(f"ends on synchronizer first stage {graph.names[flops[-1]]}")
        if not flops:
            record["problems"].append("holds no scan flop")
        places = sorted({design.partition_of(graph.names[index]) or TOP for index in flops})
        record["places"] = places
        if module == "dfd_slice":
            expected = slices[number] if number < len(slices) else f"slice {number}"
        elif module == "dfd_selector":
            expected = selectors[0] if selectors else "the selector"
        else:
            expected = TOP
        if places and places != [expected]:
            record["problems"].append(f"runs through {', '.join(places)}, the specification gives {expected}")


# Simulation

def verilog_expression(function, cell):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also allows a postfix ' for not and a space for and; the kit uses neither
    if not text.strip() or re.search(r"[^\w\s~&|^()]", text) or re.search(r"[\w)]\s+[\w(~]", text):
        raise CannotRun(f"cannot read the function '{function}' of {cell}")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, cell):
    """One module per cell type, from the Liberty functions of its RVT twin"""
    pins = sorted(cell.directions)
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {cell.directions[pin]} {pin};" for pin in pins]
    if cell.flop:
        state = cell.flop["state"]
        inverse = cell.flop["inverse"]
        clock = cell.flop.get("clocked_on", "")
        if "clear" in cell.flop or "preset" in cell.flop or not re.fullmatch(r"!?\w+", clock):
            raise CannotRun(f"no model for flop {name}")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};", f"  wire {inverse};", f"  assign {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= "
                  f"{verilog_expression(cell.flop['next_state'], name)};"]
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CannotRun(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin], name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def generate_models(work, library):
    text = []
    for name, (cell, kind) in sorted(library.items()):
        if kind == "clock_gate" and name != CLOCK_GATE:
            raise CannotRun(f"no model for clock gate {name}")
        if kind in ("memory", "clock_gate"):
            continue
        if kind == "state":
            raise CannotRun(f"no model for {name}, a latch or state table")
        text.append(cell_model(name, cell))
    path = work / "cells.v"
    path.write_text("\n".join(text))
    return path


def build_bench(work, netlists, models, jobs):
    config = work / "bench.vlt"
    # Each partition is compiled once and shared by its instances, which keeps the C++ small
    config.write_text("`verilator_config\n"
                      "no_inline -module \"dfd_slice\"\n"
                      "no_inline -module \"dfd_selector\"\n")
    sources = [config, REPO / "rtl" / "dfd_pkg.sv", models, HERE / "ICGx1_ASAP7_75t_R.sv"]
    sources += [REPO / "macros" / name for name in MEMORY_MODELS]
    sources += list(netlists) + [HERE / "scan_shift_tb.sv"]
    objects = work / "obj"
    binary = objects / "scan_shift_tb"
    # Post-inline DFG optimisation and C++ optimisation cost minutes here and save only seconds of a short run
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
               "-j", str(jobs), "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(objects), "-o", "scan_shift_tb"] + [str(source) for source in sources]

    # The same sources and command reuse the last build
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, True
    if stamp.exists():
        stamp.unlink()
    if objects.exists():
        shutil.rmtree(objects)
    log = work / "build.log"
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if status.returncode != 0 or not binary.exists():
        raise CannotRun(f"the Verilator build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return binary, False


def run_bench(work, binary, records, cycles, seed):
    arguments = [str(binary), f"+cycles={cycles}", f"+seed={seed}"]
    for record in records:
        length = len(record["flops"]) if record["end"] else -1
        arguments += [f"+length{record['chain']}={length}", f"+invert{record['chain']}={int(record['inverted'])}"]
    log = work / "run.log"
    with open(log, "w") as output:
        status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    if status.returncode != 0 or "SHIFT DONE" not in text:
        raise CannotRun(f"the simulation did not finish, see {log}")
    results = {}
    for match in re.finditer(r"^SHIFT chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
        chain, checked, mismatches, first = (int(value) for value in match.groups())
        results[chain] = (checked, mismatches, first)
    if len(results) != len(records):
        raise CannotRun(f"the simulation reported {len(results)} chains of {len(records)}, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(REPO / "build" / "dfd_top" / "6_final.v"))
    parser.add_argument("--slice", default=str(REPO / "build" / "dfd_slice" / "6_final.v"))
    parser.add_argument("--selector", default=str(REPO / "build" / "dfd_selector" / "6_final.v"))
    parser.add_argument("--work", default=str(REPO / "build" / "scan_shift"), help="build and log folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="Verilator and C++ jobs")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    args = parser.parse_args()

    start = time.time()
    try:
        netlists = [Path(args.top), Path(args.slice), Path(args.selector)]
        for path in netlists:
            if not path.is_file():
                raise CannotRun(f"missing netlist {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        plan = chain_plan()
        chains = len(plan)

        # Trace
        design = Design(read_netlists(netlists), TOP)
        width = len(design.top.bits("scan_in"))
        if width != chains:
            raise CannotRun(f"{TOP} has {width} scan inputs, the package gives {chains} chains")
        liberty_files = kit_libraries()
        library = cell_library(design, liberty_files)
        graph = Graph(design, library)
        records, visited = trace_chains(graph, chains)
        check_chains(graph, records, plan)
        scan_flops = [index for index, kind in enumerate(graph.kinds) if kind == "scan_flop"]
        unchained = [graph.names[index] for index in scan_flops if index not in visited]
        others = sorted({graph.types[index] for index, kind in enumerate(graph.kinds) if kind == "flop"})
        print(f"netlists: {len(design.cells)} cells, {len(scan_flops)} scan flops "
              f"({time.time() - start:.1f} s to read and trace)")

        # Shift
        results = {}
        if not args.trace_only:
            longest = max([len(record["flops"]) for record in records] + [1])
            cycles = 2 * longest + 64
            models = generate_models(work, library)
            build_start = time.time()
            binary, reused = build_bench(work, netlists, models, args.jobs)
            print(f"build: {time.time() - build_start:.0f} s" + (", the last one reused" if reused else ""))
            run_start = time.time()
            results = run_bench(work, binary, records, cycles, args.seed)
            print(f"simulation: {cycles} shift cycles, {time.time() - run_start:.1f} s")
    except (CannotRun, NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL (could not run)")
        return 2

    # Report
    failed = False
    width = max([9] + [len(",".join(record["clocks"])) for record in records])
    print(f"{'chain':>5}  {'length':>6}  {'clock':<{width}}  {'polarity':<9}  {'partition':<10}  {'shift':<21}  result")
    for record in records:
        chain = record["chain"]
        problems = list(record["problems"])
        shift = "not run"
        if chain in results:
            checked, mismatches, first = results[chain]
            if record["end"] is None:
                shift = "not simulated"
            elif mismatches:
                shift = f"{mismatches} of {checked} wrong"
                problems.append(f"first wrong scan_out[{chain}] in shift cycle {first}")
            else:
                shift = f"{checked} cycles right"
            if record["end"] is not None and checked < len(record["flops"]) + 1:
                problems.append("too few cycles checked")
        elif not args.trace_only:
            problems.append("no simulation result")
        clock = ",".join(record["clocks"]) or "-"
        polarity = "inverting" if record["inverted"] else "in phase"
        place = ",".join(record.get("places", [])) or "-"
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"{chain:>5}  {len(record['flops']):>6}  {clock:<{width}}  {polarity:<9}  {place:<10}  {shift:<21}  {verdict}")
        for problem in problems:
            print(f"       chain {chain} {problem}")
    if unchained:
        failed = True
        print(f"{len(unchained)} scan flops are on no chain, for example {', '.join(unchained[:5])}")
    if others:
        print(f"note: flops without scan in the netlist: {', '.join(others)}")
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    tools = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"total {time.time() - start:.0f} s, peak memory {own:.0f} MB here and {tools:.0f} MB in the largest tool run")
    if args.trace_only:
        print("SCAN SHIFT FAIL (trace only, nothing shifted)" if failed else "SCAN TRACE PASS (nothing shifted)")
        return 1 if failed else 0
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
