"""Gate models for simulating the netlists: the kit's RVT Verilog models with LVT and SLVT aliases.

Run as: python3 checks/bus_latency/cells.py OUTPUT.v
"""

import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# The clock gates' kit models rely on timing checks that the simulator does not run, so our own model
# stands in for ICGx1 and the others are left out
LEFT_OUT = re.compile(r"^ICG")

# Verilator turns each of these UDPs into a process woken by every input, timing-check notifier included, which
# made a 123,000-cell build run for hours. They are replaced by two-state modules with the same ports: the tables'
# other rows only produce X, which a two-state simulator cannot hold anyway.
STAND_INS = {
    "altos_dff": """module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule""",
    "altos_dff_err": """module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule""",
    "altos_latch": """module altos_latch (output reg q, input v, input clk, input d);
  always @(*) if (clk) q = d;
endmodule""",
}
UDP_INSTANCE = re.compile(r"^(\s*)(" + "|".join(STAND_INS) + r")(\s*\()", re.M)

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\s*\((.*?)\);(.*?)^end\1\b", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


class Unreadable(Exception):
    pass


def read_blocks():
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = os.path.join(MODEL_DIR, name)
        if not os.path.isfile(path):
            raise Unreadable(f"no model file {path}")
        with open(path) as file:
            text = file.read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(cell, match.group(0))
            elif not LEFT_OUT.match(cell):
                modules[cell] = match
    if not modules:
        raise Unreadable(f"no cell models found in {MODEL_DIR}")
    return primitives, modules


def alias(cell, match, flavour):
    ports = [port.strip() for port in match.group(3).split(",")]
    directions = {}
    for kind, names in DECLARATION.findall(match.group(4)):
        for name in names.split(","):
            directions[name.strip()] = kind
    missing = [port for port in ports if port not in directions]
    if missing:
        raise Unreadable(f"{cell}: no direction for {', '.join(missing)}")
    name = cell[: -len("_R")] + "_" + flavour
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {directions[port]} {port};" for port in ports]
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {cell} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        primitives, modules = read_blocks()
        parts = [STAND_INS.get(name, text) for name, text in primitives.items()]
        for match in modules.values():
            count = iter(range(1000))
            parts.append(UDP_INSTANCE.sub(lambda m: f"{m.group(1)}{m.group(2)} u_{m.group(2)}_{next(count)}{m.group(3)}",
                                          match.group(0)))
        for cell, match in sorted(modules.items()):
            if not cell.endswith("_ASAP7_75t_R"):
                raise Unreadable(f"unexpected model name {cell}")
            parts += [alias(cell, match, flavour) for flavour in ("L", "SL")]
    except Unreadable as error:
        print(f"cells: {error}", file=sys.stderr)
        return 1
    with open(sys.argv[1], "w") as file:
        file.write("// Generated from the kit's RVT models; LVT and SLVT cells are aliases of the RVT ones\n")
        file.write("\n\n".join(parts) + "\n")
    print(f"cells: {len(primitives)} primitives, {len(modules)} cells and {2 * len(modules)} aliases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
