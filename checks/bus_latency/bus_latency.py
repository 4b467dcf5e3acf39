"""Broadcast and cost bus latency, measured in a simulation of the top and partition netlists.

Run as: python3 checks/bus_latency/bus_latency.py [--top V] [--slice V] [--selector V] [--out DIR] [--extra-station SLICE]
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(os.path.dirname(CHECK_DIR))

COL_BITS = 72
TAG_VALID = 60
COST_BEAT_BITS = 65
SLICES = 4

# The requirement: at most 3 cycles, equal at all four slices
LATENCY_LIMIT = 3
LONGEST_LAG = 8

# Selector beats to see before the run stops, and a bound on the run
BEATS_WANTED = 45
CYCLE_LIMIT = 60000
RUN_SECONDS = 3600

# Registers by top-level instance name in each netlist: pattern, then the bit it holds
LAUNCH_REGISTERS = [
    (re.compile(r"u_column_source\.launch_high\[(\d+)\]_reg$"), lambda m: int(m.group(1))),
    (re.compile(r"u_column_source\.launch_valid_reg$"), lambda m: TAG_VALID),
    (re.compile(r"u_column_source\.launch_low\[(\d+)\]_reg$"), lambda m: int(m.group(1))),
]
INPUT_REGISTERS = [(re.compile(r"column\[(\d+)\]_reg$"), lambda m: int(m.group(1)))]
COST_REGISTERS = [
    (re.compile(r"u_window\.cost_data\[(\d+)\]_reg$"), lambda m: int(m.group(1))),
    (re.compile(r"u_window\.cost_valid_reg$"), lambda m: 64),
]
SELECTOR_REGISTERS = [
    (re.compile(r"u_input\.beat_q\[(\d+)\]_reg$"), lambda m: (int(m.group(1)) // 64, int(m.group(1)) % 64)),
    (re.compile(r"u_input\.beat_valid_q\[(\d+)\]_reg$"), lambda m: (int(m.group(1)), 64)),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)


class Failure(Exception):
    pass


def read(path):
    with open(path) as file:
        return file.read()


def module_text(path, module):
    text = read(path)
    match = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.S | re.M)
    if match is None:
        raise Failure(f"{path} defines no module {module}")
    return match.group(0)


def find_registers(text, patterns, where):
    found = {}
    for cell, name in INSTANCE.findall(text):
        for pattern, bit in patterns:
            match = pattern.match(name)
            if match is None:
                continue
            if not re.match(r"(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$", cell):
                raise Failure(f"{where}: {name} is a {cell}, not a flop with QN")
            found[bit(match)] = name
    if not found:
        raise Failure(f"{where}: no registers named like {patterns[0][0].pattern}")
    return found


def reference(path, name):
    return f"{path}.\\{name} .QN"


# Bench sources

def extra_station(top_text, slice_index):
    """The top netlist with one more register on the broadcast to one slice, as a bad input for the check."""
    pattern = re.compile(rf"(dfd_slice\s+u_slice{slice_index}\s*\(.*?\.col_data\()(\{{.*?\}})(\))", re.S)
    match = pattern.search(top_text)
    if match is None:
        raise Failure(f"no col_data connection of u_slice{slice_index} in the top netlist")
    station = (f"  bus_extra_station u_extra_station (.clk(core_clk), .data_in({match.group(2)}), "
               f".data_out(extra_col_data));\n")
    text = top_text[: match.start(2)] + "extra_col_data" + top_text[match.end(2):]
    end = re.search(r"^endmodule", text, re.M)
    text = text[: end.start()] + station + text[end.start():]
    header = re.search(r"^module dfd_top\b.*?;\n", text, re.S | re.M)
    text = text[: header.end()] + "  wire [71:0] extra_col_data;\n" + text[header.end():]
    return text + """
module bus_extra_station (input clk, input [71:0] data_in, output reg [71:0] data_out);
  always @(posedge clk) data_out <= data_in;
endmodule
"""


def monitor_source(registers, trace_path):
    bench = "bus_latency_bench.bench"
    fields = []

    def field(name, width, bits):
        fields.append((name, width, bits))

    field("launch", COL_BITS, {bit: reference(f"{bench}.dut", name) for bit, name in registers["launch"].items()})
    for index in range(SLICES):
        slice_path = f"{bench}.dut.u_slice{index}"
        field(f"slice{index}_pins", COL_BITS, {bit: f"{slice_path}.col_data[{bit}]" for bit in range(COL_BITS)})
        field(f"slice{index}_input", COL_BITS, {bit: reference(slice_path, name) for bit, name in registers["input"].items()})
        field(f"slice{index}_output", COST_BEAT_BITS, {bit: reference(slice_path, name) for bit, name in registers["cost"].items()})
        ports = {bit: f"{bench}.dut.u_selector.cost{index}_data[{bit}]" for bit in range(64)}
        ports[64] = f"{bench}.dut.u_selector.cost{index}_valid"
        field(f"selector{index}_pins", COST_BEAT_BITS, ports)
        beats = {bit: reference(f"{bench}.dut.u_selector", name)
                 for (beat, bit), name in registers["selector"].items() if beat == index}
        field(f"selector{index}_input", COST_BEAT_BITS, beats)

    lines = ["// Generated: samples the bus registers and ports once a core clock", "module bus_monitor;", ""]
    for name, width, bits in fields:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append("")
    for name, width, bits in fields:
        for bit in range(width):
            value = bits.get(bit, "1'b0")
            lines.append(f"  assign {name}[{bit}] = {value};")
    valid = " + ".join(f"int'({bench}.dut.u_selector.cost{index}_valid)" for index in range(SLICES))
    formats = " ".join("%h" for _ in fields)
    arguments = ", ".join(name for name, width, bits in fields)
    lines += [
        "",
        "  int trace;",
        "  int cycle = 0;",
        "  int beats = 0;",
        "",
        "  initial trace = $fopen(\"" + trace_path + "\", \"w\");",
        "",
        f"  always @(negedge {bench}.core_clk) begin",
        "    cycle <= cycle + 1;",
        f"    if ({bench}.core_rst_n) begin",
        f"      $fwrite(trace, \"%0d {formats}\\n\", cycle, {arguments});",
        f"      beats <= beats + {valid};",
        "    end",
        f"    if (beats >= {BEATS_WANTED * SLICES} || cycle >= {CYCLE_LIMIT}) begin",
        "      $fclose(trace);",
        "      $display(\"MONITOR stopped at cycle %0d after %0d selector beats\", cycle, beats);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "module bus_latency_bench;",
        "  dfd_tb bench ();",
        "  bus_monitor monitor ();",
        "endmodule",
    ]
    layout = [{"name": name, "width": width, "bits": sorted(bits)} for name, width, bits in fields]
    return "\n".join(lines) + "\n", layout


def build(sources, work, log):
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.encode())
        digest.update(read(path).encode())
    stamp = os.path.join(work, "obj", "sources.sha256")
    binary = os.path.join(work, "obj", "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and read(stamp) == digest.hexdigest():
        return "up to date"
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--top-module", "bus_latency_bench", "-Mdir", os.path.join(work, "obj"), "-o", "bench"] + sources
    start = time.time()
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=REPO_DIR)
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"the Verilator build failed, see {log}")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return f"built in {time.time() - start:.0f} s"


# Trace analysis

def read_trace(path, layout):
    series = {entry["name"]: [0] * entry["width"] for entry in layout}
    cycles = 0
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != len(layout) + 1:
                raise Failure(f"{path}: a line with {len(words)} fields, expected {len(layout) + 1}")
            for entry, word in zip(layout, words[1:]):
                if "x" in word.lower() or "z" in word.lower():
                    raise Failure(f"{path}: unknown value in {entry['name']} at cycle {words[0]}")
                value = int(word, 16)
                bits = series[entry["name"]]
                for bit in entry["bits"]:
                    if value >> bit & 1:
                        bits[bit] |= 1 << cycles
            cycles += 1
    return series, cycles


def matching_lags(source, destination, source_bits, destination_bits, cycles):
    """Lags at which every bit that changes at the source reappears at the destination, each bit
    either as it is or inverted throughout, since a flop may hold its bit inverted behind QN."""
    common = sorted(set(source_bits) & set(destination_bits))
    changing = [bit for bit in common if source[bit] not in (0, (1 << cycles) - 1)]
    lags = []
    for lag in range(LONGEST_LAG + 1):
        length = cycles - lag
        mask = (1 << length) - 1
        if all(((source[bit] ^ (destination[bit] >> lag)) & mask) in (0, mask) for bit in changing):
            lags.append(lag)
    return lags, len(changing), len(common)


def measure(series, layout, cycles, source, destination):
    bits = {entry["name"]: entry["bits"] for entry in layout}
    lags, changing, common = matching_lags(series[source], series[destination], bits[source], bits[destination], cycles)
    if changing < 8:
        raise Failure(f"{source} to {destination}: only {changing} of {common} bits change in {cycles} cycles")
    if not lags:
        raise Failure(f"{source} to {destination}: no lag up to {LONGEST_LAG} cycles carries the values across")
    return lags, changing, common


def analyse(series, layout, cycles):
    rows = []
    problems = []

    def judge(bus, source, destination):
        try:
            lags, changing, common = measure(series, layout, cycles, source, destination)
        except Failure as error:
            problems.append(str(error))
            rows.append((bus, source, destination, None, ""))
            return None
        note = f"{changing} of {common} bits change"
        if len(lags) > 1:
            problems.append(f"{source} to {destination}: lags {lags} all carry the values, so the latency is not settled")
        rows.append((bus, source, destination, lags[0], note))
        return lags[0]

    broadcast = [judge("broadcast", "launch", f"slice{index}_input") for index in range(SLICES)]
    for index in range(SLICES):
        judge("broadcast", "launch", f"slice{index}_pins")
    cost = [judge("cost", f"slice{index}_output", f"selector{index}_input") for index in range(SLICES)]
    for index in range(SLICES):
        judge("cost", f"slice{index}_output", f"selector{index}_pins")

    for bus, values in (("broadcast", broadcast), ("cost", cost)):
        known = [value for value in values if value is not None]
        if len(known) != SLICES:
            continue
        if len(set(known)) != 1:
            problems.append(f"{bus} latency differs between slices: {known}")
        if max(known) > LATENCY_LIMIT:
            problems.append(f"{bus} latency {max(known)} cycles, over {LATENCY_LIMIT}")

    # The four beats of a window must reach the selector's input registers in the same cycle
    valid = [series[f"selector{index}_pins"][64] for index in range(SLICES)]
    if len(set(valid)) != 1:
        problems.append("the four cost beats do not arrive at the selector in the same cycles")
    if valid[0] == 0:
        problems.append("no cost beat reached the selector")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    build_root = os.path.join(REPO_DIR, "build")
    parser.add_argument("--top", default=os.path.join(build_root, "dfd_top", "6_final.v"))
    parser.add_argument("--slice", default=os.path.join(build_root, "dfd_slice", "6_final.v"))
    parser.add_argument("--selector", default=os.path.join(build_root, "dfd_selector", "6_final.v"))
    parser.add_argument("--out", default=os.path.join(build_root, "bus_latency"))
    parser.add_argument("--extra-station", type=int, choices=range(SLICES), metavar="SLICE",
                        help="add a register on the broadcast to this slice in a copy of the top netlist (a bad input)")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    try:
        netlists = {"top": arguments.top, "slice": arguments.slice, "selector": arguments.selector}
        for level, path in netlists.items():
            if not os.path.isfile(path):
                raise Failure(f"no {level} netlist {path}")
        top = read(netlists["top"])
        if arguments.extra_station is not None:
            top = extra_station(top, arguments.extra_station)
        top_path = os.path.join(work, "dfd_top.v")
        with open(top_path, "w") as file:
            file.write(top)

        registers = {
            "launch": find_registers(module_text(top_path, "dfd_top"), LAUNCH_REGISTERS, "top"),
            "input": find_registers(module_text(netlists["slice"], "dfd_slice"), INPUT_REGISTERS, "slice"),
            "cost": find_registers(module_text(netlists["slice"], "dfd_slice"), COST_REGISTERS, "slice"),
            "selector": find_registers(module_text(netlists["selector"], "dfd_selector"), SELECTOR_REGISTERS, "selector"),
        }
        trace_path = os.path.join(work, "trace.txt")
        monitor, layout = monitor_source(registers, trace_path)
        monitor_path = os.path.join(work, "bus_monitor.sv")
        with open(monitor_path, "w") as file:
            file.write(monitor)
        cells_path = os.path.join(work, "cells.v")
        if subprocess.run([sys.executable, os.path.join(CHECK_DIR, "cells.py"), cells_path]).returncode != 0:
            raise Failure("the cell models could not be written")

        sources = [os.path.join(REPO_DIR, "rtl", "dfd_pkg.sv"), cells_path,
                   os.path.join(CHECK_DIR, "ICGx1_ASAP7_75t_R.sv")]
        sources += sorted(os.path.join(REPO_DIR, "macros", name) for name in os.listdir(os.path.join(REPO_DIR, "macros"))
                          if name.endswith(".sv"))
        sources += [top_path, os.path.abspath(netlists["slice"]), os.path.abspath(netlists["selector"]),
                    os.path.join(REPO_DIR, "tb", "dfd_tb.sv"), monitor_path]
        print(f"build: {build(sources, work, os.path.join(work, 'build.log'))}")

        if os.path.exists(trace_path):
            os.remove(trace_path)
        run_log = os.path.join(work, "run.log")
        run_start = time.time()
        with open(run_log, "w") as file:
            try:
                subprocess.run([os.path.join(work, "obj", "bench"), "+test=workload", "+seed=1", "+period_ns=0.889"],
                               stdout=file, stderr=subprocess.STDOUT, cwd=REPO_DIR, timeout=RUN_SECONDS)
            except subprocess.TimeoutExpired:
                raise Failure(f"the run did not end within {RUN_SECONDS} s, see {run_log}")
        stop = [line for line in read(run_log).splitlines() if line.startswith("MONITOR stopped")]
        if not stop or not os.path.exists(trace_path):
            raise Failure(f"the run ended before the monitor had its beats, see {run_log}")
        print(f"run: {time.time() - run_start:.0f} s, {stop[0][len('MONITOR '):]}")

        series, cycles = read_trace(trace_path, layout)
        rows, problems = analyse(series, layout, cycles)
    except Failure as error:
        print(f"bus latency: ERROR: {error}")
        return 2

    print(f"\n{'Bus':<10} {'From':<15} {'To':<17} {'Cycles':>6}  Bits")
    for bus, source, destination, lag, note in rows:
        value = "-" if lag is None else str(lag)
        print(f"{bus:<10} {source:<15} {destination:<17} {value:>6}  {note}")
    print(f"\n{cycles} cycles traced, {time.time() - start:.0f} s in all")
    with open(os.path.join(work, "result.json"), "w") as file:
        json.dump({"rows": rows, "problems": problems, "cycles": cycles}, file, indent=1)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print("bus latency: FAIL")
        return 1
    print("bus latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
