#!/usr/bin/env python3
"""Four-state simulation of the dfd_top netlists in Icarus: no control output may be unknown after reset."""

import argparse
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODEL_FILES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v")
MEMORY_MODELS = ("fakeram_256x64.sv", "fakeram7_64x256.sv", "fakeram7_128x64.sv")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
RESULTS = ("tile_tready", "depth_tvalid", "depth_tlast", "ahb_hreadyout", "ahb_hresp",
           "hrdata_first_read", "hrdata_later_read")


class CannotRun(Exception):
    pass


def kit_models():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set")
    directory = Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = [directory / name for name in MODEL_FILES]
    for path in files:
        if not path.exists():
            raise CannotRun(f"missing cell model {path}")
    return files


def split_modules(text):
    """Module name and full text of each module in a model file"""
    return [(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, flags=re.S | re.M)]


def cell_models(work, model_files, netlists):
    """The kit's RVT models, its clock gate left out, and a wrapper for each LVT or SLVT cell the netlists use"""
    used = set()
    for path in netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", path.read_text(), flags=re.M))
    ports = {}
    outputs = []
    for path in model_files:
        text = path.read_text()
        kept = text
        for name, body in split_modules(text):
            header = re.match(r"module\s+\w+\s*\(([^)]*)\)\s*;", body)
            pins = [pin.strip() for pin in header.group(1).split(",")] if header else []
            directions = dict((pin, direction) for direction, names in
                              re.findall(r"^\s*(input|output)\s+([^;]*);", body, flags=re.M)
                              for pin in (item.strip() for item in names.split(",")))
            ports[name] = [(pin, directions.get(pin)) for pin in pins]
            # The kit's clock gate drives its latch through timing-check delayed inputs; ours replaces it
            if name == CLOCK_GATE:
                kept = kept.replace(body, "")
        copy = work / path.name
        copy.write_text(kept)
        outputs.append(copy)
    wrappers = []
    for name in sorted(used):
        if name.endswith("_R"):
            if name not in ports:
                raise CannotRun(f"no model for {name}")
            continue
        twin = re.sub(r"_(L|SL)$", "_R", name)
        if twin not in ports or any(direction is None for _, direction in ports[twin]):
            raise CannotRun(f"no RVT model to stand for {name}")
        pins = ports[twin]
        lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        lines.append(f"  {twin} rvt ({', '.join(f'.{pin}({pin})' for pin, _ in pins)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    aliases = work / "vt_aliases.v"
    aliases.write_text("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")
    return outputs + [aliases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(REPO / "build" / "dfd_top" / "1_synth.v"))
    parser.add_argument("--slice", default=str(REPO / "build" / "dfd_slice" / "1_synth.v"))
    parser.add_argument("--selector", default=str(REPO / "build" / "dfd_selector" / "1_synth.v"))
    parser.add_argument("--work", default=str(REPO / "build" / "xcheck"), help="build and log folder")
    parser.add_argument("--core-reset-cycles", type=int, default=16)
    parser.add_argument("--fab-reset-cycles", type=int, default=4)
    parser.add_argument("--run-cycles", type=int, default=400, help="core_clk cycles after the core reset")
    args = parser.parse_args()

    start = time.time()
    try:
        netlists = [Path(args.top), Path(args.slice), Path(args.selector)]
        for path in netlists:
            if not path.is_file():
                raise CannotRun(f"missing netlist {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        models = cell_models(work, kit_models(), netlists)

        # Build
        sources = [HERE / "xcheck_tb.sv", REPO / "tb" / "scan" / "ICGx1_ASAP7_75t_R.sv"]
        sources += [REPO / "macros" / name for name in MEMORY_MODELS]
        sources += models + netlists
        binary = work / "xcheck.vvp"
        if binary.exists():
            binary.unlink()
        command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(binary)] + [str(path) for path in sources]
        log = work / "build.log"
        with open(log, "w") as output:
            output.write(" ".join(command) + "\n")
            output.flush()
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        if status.returncode != 0 or not binary.exists():
            raise CannotRun(f"iverilog failed, see {log}")
        build_time = time.time() - start
        print(f"build: {build_time:.0f} s")

        # Run
        run_start = time.time()
        command = ["vvp", "-n", str(binary), f"+core_reset_cycles={args.core_reset_cycles}",
                   f"+fab_reset_cycles={args.fab_reset_cycles}", f"+run_cycles={args.run_cycles}"]
        log = work / "run.log"
        with open(log, "w") as output:
            output.write(" ".join(command) + "\n")
            output.flush()
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
        text = log.read_text()
        if status.returncode != 0 or "XCHECK DONE" not in text:
            raise CannotRun(f"the simulation did not finish, see {log}")
        print(f"simulation: {time.time() - run_start:.0f} s")
    except (CannotRun, OSError, subprocess.SubprocessError) as error:
        print(f"error: {error}")
        print("XCHECK FAIL (could not run)")
        return 2

    for line in re.findall(r"^XCHECK (?!result|DONE)(.*)$", text, flags=re.M):
        print(line)
    results = {}
    for match in re.finditer(r"^XCHECK result (\w+) samples (\d+) unknown (\d+) first (-?\d+)", text, flags=re.M):
        name, samples, unknown, first = match.group(1), *(int(value) for value in match.groups()[1:])
        results[name] = (samples, unknown, first)
    failed = False
    print(f"{'signal':<18}  {'samples':>7}  {'unknown':<12}  {'first unknown':<13}  result")
    for name in RESULTS:
        if name not in results:
            print(f"{name:<18}  no result  FAIL")
            failed = True
            continue
        samples, unknown, first = results[name]
        bad = samples == 0 or unknown > 0
        failed |= bad
        where = "-" if first < 0 else f"edge {first}"
        if name.startswith("hrdata"):
            what = "no response" if samples == 0 else f"{unknown} of 32 bits"
        else:
            what = str(unknown)
        print(f"{name:<18}  {samples:>7}  {what:<12}  {where:<13}  {'FAIL' if bad else 'PASS'}")
    tools = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"total {time.time() - start:.0f} s, peak memory {tools:.0f} MB in the largest tool run")
    print("XCHECK FAIL" if failed else "XCHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
