# Routed cells of a level by kind and by the stage that added them, and the hops that the hold buffers pad

import argparse
import collections
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("build_dir", nargs="?", default=os.environ.get("BUILD_DIR"))
parser.add_argument("--output")
options = parser.parse_args()
build_dir = os.path.abspath(options.build_dir)

# Instance names of every stage
names = {"synth": {}}
cell_line = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($")
with open(os.path.join(build_dir, "1_synth.v")) as netlist:
    for match in filter(None, map(cell_line.match, netlist)):
        if match.group(1) not in ("module", "wire", "input", "output", "assign"):
            names["synth"][match.group(2).replace("\\", "")] = match.group(1)
stages = ["synth"]
for stage, file in [("floorplan", "2_floorplan.odb"), ("pdn", "3_pdn.odb"), ("place", "4_place.odb"),
                    ("cts", "5_cts.odb"), ("route", "6_route.odb"), ("eco", "6_eco.odb"), ("feco", "6_feco.odb"),
                    ("finish", "6_final.odb")]:
    if os.path.exists(os.path.join(build_dir, file)):
        db = odb.dbDatabase.create()
        odb.read_db(db, os.path.join(build_dir, file))
        names[stage] = {inst.getName().replace("\\", ""): inst for inst in db.getChip().getBlock().getInsts()}
        stages.append(stage)
        final_file = file
final_insts = names[stages[-1]]


# Connectivity
def pin_nets(inst, output):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def net_driver(net):
    ports = [("port", bterm.getName(), "") for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return (ports + [("inst", iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                     if iterm.isOutputSignal()] + [None])[0]


# Registers, blocks and ports at either end of a net as (kind, name, pin), through at most logic_levels gates
def walk(net, forward, logic_levels, limit):
    found, seen, queue = [], set(), collections.deque([(net, 0)])
    while queue and len(seen) < limit:
        net, levels = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if forward:
            found += [("port", bterm.getName(), "") for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            pins = [(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms() if iterm.isInputSignal()]
        else:
            driver = net_driver(net) or ("", None, "")
            found += [driver] if driver[0] == "port" else []
            pins = [driver[1:]] if driver[0] == "inst" else []
        for inst, pin in pins:
            kind = "block" if inst.getMaster().isBlock() else "reg" if inst.getMaster().isSequential() else None
            through = 0 if re.match(r"(BUF|HB|CKBUF|INV|CKINV)", inst.getMaster().getName()) else 1
            if kind:
                found.append((kind, inst.getName().replace("\\", ""), pin))
            elif levels + through <= logic_levels:
                queue.extend((net, levels + through) for net in pin_nets(inst, forward)[:1 if forward else None])
    return found


# Bus and hop of one endpoint, named by the design units at both ends
unit_patterns = [
    (r"^u_slice(\d)$", "slice \\1"), (r"^u_selector$", "selector"),
    (r"^g_cost\[(\d)\]\.u_cost_station\.", "cost station \\1"),
    (r"^u_broadcast_station_(west|east)\.", "\\1 station"), (r"^u_column_source\.launch_", "launch register"),
    (r"^u_reset_(launch|station_\w+?)\.", lambda match: "reset %s station" % match.group(1).replace("station_", "")),
    (r"(^|\.)u_\w*reset_sync\.", "reset synchronizer"), (r"^u_column_source\.u_bank_array\.", "tile banks"),
    (r"^u_column_source\.u_(\w+)\.", lambda match: match.group(1).replace("_", " ")),
    (r"^u_column_source\.", "column source"), (r"^u_control\.", "control"),
    (r"^u_(result|credit)_station\d\.", "\\1 stations"), (r"^u_depth_output\.", "depth output"),
]
port_prefixes = ("scan_in", "scan_out", "scan_en", "test_mode", "core_rst_n", "ahb", "tile", "depth")


def unit_of(endpoint):
    if endpoint[0] == "port":
        prefix = next((prefix for prefix in port_prefixes if endpoint[1].startswith(prefix)), None)
        return prefix + " port" if prefix else "port " + endpoint[1]
    for pattern, label in unit_patterns:
        match = re.search(pattern, endpoint[1])
        if match:
            return label(match) if callable(label) else match.expand(label)
    return "glue logic"


def endpoint_class(endpoint, sources):
    kind, name, pin = endpoint
    unit = unit_of(endpoint)
    source_units = sorted({unit_of(source) for source in sources}) or ["?"]
    start = "/".join(source_units) + " -> "
    base_pin = re.sub(r"\[\d+\]$", "", pin)
    block_pin = unit + " " + base_pin if kind == "block" else unit
    if kind == "reg" and pin == "SI" or kind == "block" and base_pin == "scan_in" or unit == "scan_out port":
        return ("scan chains", start + unit)
    if kind == "reg" and pin == "SE" or kind == "block" and base_pin == "scan_en":
        return ("scan enable", unit)
    if unit == "selector" and re.match(r"cost(\d)_", pin):
        return ("cost bus " + pin[4], start + "selector")
    if unit.startswith("cost station"):
        return ("cost bus " + unit[-1], start + unit)
    if kind == "block" and base_pin == "col_data" or unit in ("west station", "east station"):
        return ("broadcast column", start + unit)
    if base_pin == "core_rst_n" or unit.startswith("reset") or any(
            source.startswith("reset") or source == "core_rst_n port" for source in source_units):
        return ("resets", start + block_pin)
    if unit == "control" or base_pin.startswith("cfg_") or "ahb port" in source_units:
        return ("AHB/control", start + block_pin)
    if unit == "tile banks":
        return ("tile banks", "-> memory " + base_pin if kind == "block" else "-> bank registers")
    return ("other", start + unit)


# Scan hop ends by the first clock gate and the trunk tap above each register
def clock_relation(sources, endpoints):
    launch = [source[1] for source in sources if source[0] == "reg"]
    capture = [endpoint[1] for endpoint in endpoints if endpoint[0] == "reg"]
    if not launch or not capture:
        return "port or partition"
    ends = []
    for name in (launch[0], capture[0]):
        iterm = final_insts[name].findITerm("CLK") if name in final_insts else None
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return "unknown"
        gate = tap = None
        for _ in range(100):
            driver = net_driver(net)
            if driver is None or driver[0] == "port":
                break
            if gate is None and driver[1].getMaster().getName().startswith("ICG"):
                gate = driver[1].getName()
            if re.match(r"(clone_\d+_)?clkbuf_trunk_tap_", driver[1].getName()):
                tap = driver[1].getName()
                break
            following = driver[1].findITerm("A") or driver[1].findITerm("CLK")
            if following is None or following.getNet() is None:
                break
            net = following.getNet()
        ends.append((gate, tap))
    (first_gate, first_tap), (second_gate, second_tap) = ends
    if first_tap != second_tap:
        return "different trunk taps"
    if first_gate == second_gate:
        return "same tap, same clock gate" if first_gate else "same tap, no clock gate"
    return "same tap, different clock gates" if first_gate and second_gate else "same tap, gated and ungated"


# A repair buffer whose input goes back through buffers to scan_en belongs to the scan-enable tree
def scan_enable_buffer(inst):
    for _ in range(100):
        nets = pin_nets(inst, False)
        driver = net_driver(nets[0]) if nets else None
        if driver is None or driver[0] == "port":
            return driver is not None and driver[1] == "scan_en"
        inst = driver[1]
        if not re.match(r"(BUF|HB|CKBUF)", inst.getMaster().getName()):
            return False
    return False


# Synthesized cells go by master and added cells by instance name
synth_kinds = [(r"(SDF|DFF)", "synthesized flops (scan)"), (r"TIE(HI|LO)", "tie cells"),
               (r"ICG", "clock: clock gates (RTL)")]
added_kinds = [
    (r"^(clone_\d+_)?clkbuf_trunk_tap_", "clock: trunk taps"), (r"^clkbuf_trunk_", "clock: trunk buffers"),
    (r"^clkbuf_delay_", "clock: delay buffers"), (r"^clkbuf_memory_", "clock: memory clock buffers"),
    (r"^clkbuf_gate_", "clock: gate output buffers"), (r"^clkbuf_early_", "clock: early-leaf buffers"),
    (r"^clkbuf_split_", "clock: leaf split buffers"),
    (r"^(clkbuf_\d|clkbuf_leaf_|clkbuf_regs_|delaybuf_)", "clock: tree builder buffers"),
    (r"^clkload\d", "clock: tree builder dummy loads"), (r"^clone_\d+_.*icg", "clock: clock gate clones"),
    (r"^hold\d", "hold buffers"), (r"^input\d", "port buffers (input)"), (r"^output\d", "port buffers (output)"),
    (r"^depth_flags_enable_buf_", "scan-enable tree buffers"), (r"^place\d", "placement rebuffering"),
    (r"^(wire|load_slew|fanout|max_cap|max_length)\d", "slew/cap repair buffers"),
    (r"^(rebuffer|split|gain|buffer)\d", "setup repair buffers"), (r"^clone\d", "setup repair gate clones"),
]
repair_kinds = ("slew/cap repair buffers", "setup repair buffers", "placement rebuffering")
buses = ["cost bus 0", "cost bus 1", "cost bus 2", "cost bus 3", "broadcast column", "resets", "scan chains",
         "scan enable", "AHB/control", "tile banks", "other"]

# Breakdown of the routed cells
rows = collections.defaultdict(collections.Counter)
apart = collections.defaultdict(collections.Counter)
holds = []
units = db.getChip().getBlock().getDbUnitsPerMicron()
for name, inst in final_insts.items():
    master = inst.getMaster().getName()
    area = inst.getMaster().getWidth() * inst.getMaster().getHeight() / float(units * units)
    stage = next(stage for stage in stages if name in names[stage])
    if inst.getMaster().isBlock():
        apart[("partitions and memories", "synth")].update(cells=1, area=0.0)
        continue
    if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER") or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        label = "fill" if master.startswith("FILLER") else "decap" if master.startswith("DECAP") else "tap/endcap"
        apart[(label, stage)].update(cells=1, area=area)
        continue
    if stage == "synth":
        kind = next((kind for pattern, kind in synth_kinds if re.match(pattern, master)), "synthesized logic")
    elif re.match(r"TIE(HI|LO)", master):
        kind = "tie cells"
    else:
        kind = next((kind for pattern, kind in added_kinds if re.search(pattern, name)), "other added cells")
    if kind in repair_kinds and scan_enable_buffer(inst):
        kind = "scan-enable tree buffers"
    rows[(kind, stage)].update(cells=1, area=area)

    # A hold buffer serves what its chain of buffers reaches, and only a buffer in front of logic is followed further
    if kind == "hold buffers":
        output, inputs = pin_nets(inst, True), pin_nets(inst, False)
        endpoints = (walk(output[0], True, 0, 400) or walk(output[0], True, 4, 400)) if output else []
        sources = walk(inputs[0], False, 3, 200) if inputs else []
        votes = collections.Counter(endpoint_class(endpoint, sources) for endpoint in endpoints)
        label = ("other", "no endpoint found")
        if votes:
            label = max(votes, key=lambda key: (votes[key], -buses.index(key[0])))
        holds.append({"stage": stage, "area": area, "label": label, "mixed": len({bus for bus, _ in votes}) > 1,
                      "clocks": clock_relation(sources, endpoints)})

# Tables
out = []


def table(title, header, lines):
    text = [header] + [["%.1f" % value if isinstance(value, float) else str(value) for value in line] for line in lines]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    numeric = [not isinstance(value, str) for value in lines[0]]
    out.extend([title] + ["  ".join(value.rjust(width) if number else value.ljust(width) for value, width, number
                                    in zip(line, widths, numeric)).rstrip() for line in text] + [""])


# Cells by kind, stage and apart
order = ["synthesized logic"] + [kind for _, kind in synth_kinds + added_kinds] + ["other added cells"]
lines = [[kind, stage, row["cells"], row["area"]] for (kind, stage), row in
         sorted(rows.items(), key=lambda item: (order.index(item[0][0]), stages.index(item[0][1])))]
for stage in stages:
    row = sum((row for key, row in rows.items() if key[1] == stage), collections.Counter())
    lines += [["synthesized, kept" if stage == "synth" else "added", stage, row["cells"], row["area"]]] if row else []
total = sum(rows.values(), collections.Counter())
lines.append(["total routed", "", total["cells"], total["area"]])
synth_count = sum(1 for master in names["synth"].values() if not re.match(r"(dfd_|fakeram)", master))
table("%s routed cells (%s) without fill, taps and blocks\n"
      "by kind and by the first stage that holds the instance name (1_synth.v holds %d standard cells, "
      "%d of its instances are gone from the routed database)"
      % (os.environ.get("LEVEL", os.path.basename(build_dir)), os.path.join(build_dir, final_file), synth_count,
         sum(1 for name in names["synth"] if name not in final_insts)), ["kind", "stage", "cells", "area um^2"], lines)
table("apart from the routed cells", ["", "stage", "cells", "area um^2"],
      [[label, stage, row["cells"], row["area"]] for (label, stage), row in sorted(apart.items())])

# Hold buffers by bus, hop and stage, with hops under ten buffers summed per bus
hold_stages = [stage for stage in stages if any(hold["stage"] == stage for hold in holds)]
counts = collections.defaultdict(collections.Counter)
for hold in holds:
    counts[hold["label"]].update({hold["stage"]: 1, "area": hold["area"]})
for bus, hop in [("cost bus %d" % k, "slice %d -> cost station %d" % (k, k)) for k in range(4)] + [
        ("cost bus %d" % k, "cost station %d -> selector" % k) for k in range(4)] + [
        ("broadcast column", "launch register -> %s station" % side) for side in ("west", "east")] + [
        ("broadcast column", "%s station -> slice %d" % ("west" if k < 2 else "east", k)) for k in range(4)]:
    counts.setdefault((bus, hop), collections.Counter())
lines = []
for bus in buses:
    small = collections.Counter()
    bus_total = collections.Counter()
    for label in sorted((label for label in counts if label[0] == bus), key=lambda label: -sum(
            counts[label][stage] for stage in hold_stages)):
        bus_total.update(counts[label])
        if 0 < sum(counts[label][stage] for stage in hold_stages) < 10:
            small.update(counts[label], hops=1)
        else:
            lines.append([bus, label[1][:50], counts[label]])
    lines += [[bus, "%d smaller hops" % small["hops"], small]] if small else []
    lines += [[bus, "all hops", bus_total]] if bus_total else []
lines.append(["total", "", sum(counts.values(), collections.Counter())])
table("hold buffers by bus, hop and stage (%d of them reach more than one bus and go with the most common)"
      % sum(hold["mixed"] for hold in holds), ["bus", "hop"] + hold_stages + ["total", "area um^2"],
      [[bus, hop] + [count[stage] for stage in hold_stages] + [sum(count[stage] for stage in hold_stages),
                                                               float(count["area"])] for bus, hop, count in lines])

# Clocks of the scan hops' launch and capture registers
relations = collections.defaultdict(collections.Counter)
for hold in holds:
    if hold["label"][0] == "scan chains":
        relations[hold["clocks"]][hold["stage"]] += 1
for name, inst in final_insts.items():
    iterm = inst.findITerm("SI") if inst.getMaster().isSequential() else None
    if iterm is not None and iterm.getNet() is not None:
        relations[clock_relation(walk(iterm.getNet(), False, 0, 200), [("reg", name, "SI")])]["hops"] += 1
table("scan chain hold buffers by the clocks of the hop's launch and capture registers, against every scan hop\n"
      "(a scan flop whose SI is driven through buffers only by a register or a port)",
      ["clocks", "hops"] + hold_stages + ["total"],
      [[relation, count["hops"]] + [count[stage] for stage in hold_stages]
       + [sum(count[stage] for stage in hold_stages)]
       for relation, count in sorted(relations.items(), key=lambda item: -item[1]["hops"])])

print("\n".join(out))
if options.output:
    with open(options.output, "w") as file:
        file.write("\n".join(out))
