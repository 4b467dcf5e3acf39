# Top-level buses of a routed dfd_top: width, stations and wire length by layer, found on the database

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
repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

db = odb.dbDatabase.create()
database = os.path.join(build_dir, "6_final.odb")
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# The netlist is flat, so stations are known by the names of the top's dfd_station instances
with open(os.path.join(repo_dir, "rtl", "dfd_top.sv")) as source:
    station_names = set(re.findall(r"\bdfd_station\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", source.read(), re.S))
if not station_names:
    raise SystemExit("rtl/dfd_top.sv has no dfd_station instance")


def clean(name):
    return name.replace("\\", "")


def unit_of(inst):
    name = clean(inst.getName())
    return name.rsplit(".", 1)[0] if "." in name else name


def is_partition(inst):
    return inst.getMaster().isBlock() and inst.getMaster().getName().startswith("dfd_")


def is_buffer(inst):
    signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    return (re.match(r"(BUF|HB|INV|CKBUF|CKINV)", inst.getMaster().getName()) is not None and len(signal) == 2
            and not inst.getMaster().isSequential())


def is_station(inst):
    return inst.getMaster().isSequential() and unit_of(inst).rsplit(".", 1)[-1] in station_names


def single(iterms):
    return next(iter(iterms), None)


def input_net(inst):
    return single(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet())


def output_net(inst):
    return single(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet())


def end_label(inst):
    master = inst.getMaster().getName()
    if master.startswith("TIE"):
        return "tie cells"
    if "." not in clean(inst.getName()) and not is_partition(inst) and not inst.getMaster().isBlock():
        return "top logic" if not inst.getMaster().isSequential() else re.sub(r"(\[\d+\])?_reg$", "", clean(inst.getName()))
    return unit_of(inst)


def port_label(bterm):
    return "port " + re.sub(r"\[\d+\]$", "", bterm.getName())


# Bus of a partition pin, named by its pin
def bus_of(inst, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    number = re.search(r"(\d+)$", clean(inst.getName()))
    if base in ("cost_valid", "cost_data") and number:
        return "cost " + number.group(1)
    match = re.match(r"cost(\d)_(valid|data)$", base)
    if match:
        return "cost " + match.group(1)
    for pattern, bus in [(r"col_data$", "broadcast"), (r"core_rst_n$", "partition reset"), (r"res_", "result"),
                         (r"cfg_", "selector configuration"), (r"stat_tag_error$", "tag error"),
                         (r"slice_id$", "slice number"), (r"scan_in$", "scan in"), (r"scan_out$", "scan out"),
                         (r"scan_en$", "scan enable"), (r"core_clk$", "clock")]:
        if re.match(pattern, base):
            return bus
    return base


# Walks and what they found, per bus
hops = collections.defaultdict(lambda: {"nets": set(), "sinks": set(), "buffers": set()})
stations = collections.defaultdict(collections.Counter)
places = collections.defaultdict(list)
sources = collections.defaultdict(lambda: collections.defaultdict(set))
pins = collections.defaultdict(collections.Counter)
parent = {}
visited = set()


def find(net_id):
    while parent.setdefault(net_id, net_id) != net_id:
        parent[net_id] = parent[parent[net_id]]
        net_id = parent[net_id]
    return net_id


def join(first, second):
    parent[find(first.getId())] = find(second.getId())


def record(bus, source, sink, nets, buffers):
    hop = hops[(bus, source)]
    hop["nets"].update(nets)
    hop["sinks"].add(sink)
    hop["buffers"].update(buffers)
    for net in nets:
        join(net, nets[0])


# Inputs: back through buffers and inverters to the driver, and on through a station to the driver of its D
def walk_back(bus, net, sink, crossing):
    chain, buffers = [net], []
    while True:
        driver = single(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
        if driver is None:
            port = single(bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
            source = port_label(port) if port else "undriven"
            sources[bus][source].add(("port", port.getId() if port else 0))
            record(bus, source, sink, chain, buffers)
            return
        inst = driver.getInst()
        if not is_buffer(inst) or input_net(inst) is None:
            break
        buffers.append(inst.getId())
        net = input_net(inst)
        chain.append(net)
    source = end_label(inst)
    record(bus, source, sink, chain, buffers)
    if not (crossing and is_station(inst)):
        sources[bus][source].add(("pin", driver.getId()))
        return
    data = inst.findITerm("D").getNet()
    join(chain[-1], data)
    if (bus, inst.getId()) not in visited:
        visited.add((bus, inst.getId()))
        stations[bus][source] += 1
        places[source].append(inst.getLocation())
        walk_back(bus, data, source, crossing)


# Outputs: forward through buffers and inverters to every load, and on through a station from its output.
# A branch that reaches only scan pins belongs to the scan chain, not to the bus.
def walk_forward(bus, net, source, crossing):
    nets, buffers, sinks, onward = [], [], set(), []

    def visit(net):
        first, first_buffer = len(nets), len(buffers)
        nets.append(net)
        reached = not crossing
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.add(port_label(bterm))
                reached = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if is_buffer(inst) and output_net(inst) is not None:
                if visit(output_net(inst)):
                    buffers.append(inst.getId())
                    reached = True
            elif not (crossing and pin in ("SI", "SE")):
                sinks.add(end_label(inst))
                reached = True
                if crossing and pin == "D" and is_station(inst):
                    onward.append(inst)
        if not reached:
            del nets[first:]
            del buffers[first_buffer:]
        return reached

    if not visit(net):
        nets.append(net)
    for sink in sinks or {"nothing"}:
        record(bus, source, sink, nets, buffers)
    for inst in onward:
        output = output_net(inst)
        join(nets[0], output)
        if (bus, inst.getId()) not in visited:
            visited.add((bus, inst.getId()))
            stations[bus][unit_of(inst)] += 1
            places[unit_of(inst)].append(inst.getLocation())
            walk_forward(bus, output, unit_of(inst), crossing)


# Every net into or out of a partition
partitions = sorted((inst for inst in block.getInsts() if is_partition(inst)), key=lambda inst: inst.getName())
for inst in partitions:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        bus = bus_of(inst, pin)
        pins[bus][clean(inst.getName())] += 1
        crossing = not bus.startswith(("scan", "clock"))
        if bus == "clock":
            driver = single(item for item in net.getITerms() if item.isOutputSignal())
            record(bus, clean(driver.getInst().getName()) if driver else "port", clean(inst.getName()), [net], [])
        elif iterm.isInputSignal():
            walk_back(bus, net, clean(inst.getName()), crossing)
        else:
            sources[bus][clean(inst.getName())].add(("pin", iterm.getId()))
            walk_forward(bus, net, clean(inst.getName()), crossing)

# Stations that no partition net reaches, as buses of their own
reached = {unit for counter in stations.values() for unit in counter}
for inst in block.getInsts():
    if is_station(inst) and unit_of(inst) not in reached:
        bus = re.sub(r"^u_|_station\d*$", "", unit_of(inst).rsplit(".", 1)[-1])
        if (bus, inst.getId()) in visited:
            continue
        visited.add((bus, inst.getId()))
        stations[bus][unit_of(inst)] += 1
        places[unit_of(inst)].append(inst.getLocation())
        join(inst.findITerm("D").getNet(), output_net(inst))
        walk_back(bus, inst.findITerm("D").getNet(), unit_of(inst), True)
        walk_forward(bus, output_net(inst), unit_of(inst), True)


# Wire length by layer and vias, from the routed wire's segments
def wire_of(net):
    lengths, vias = collections.Counter(), 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer().getName(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = (point[0], point[1])
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
    return lengths, vias


wires = {}
design = collections.Counter()
design_vias = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wires[net.getId()] = wire_of(net)
    design.update(wires[net.getId()][0])
    design_vias += wires[net.getId()][1]
layers = [layer.getName() for layer in db.getTech().getLayers()
          if layer.getType() == "ROUTING" and design[layer.getName()] > 0]


def lengths_of(nets):
    total, vias = collections.Counter(), 0
    for net in nets:
        total.update(wires[net.getId()][0])
        vias += wires[net.getId()][1]
    return total, vias


# Tables
out = ["%s (%s)" % (os.environ.get("LEVEL", "dfd_top"), database), ""]


def table(header, lines):
    text = [header] + [["%.1f" % value if isinstance(value, float) else str(value) for value in line] for line in lines]
    widths = [max(len(line[column]) for line in text) for column in range(len(header))]
    out.extend("  ".join(value.rjust(width) if column >= 1 else value.ljust(width)
                         for column, (value, width) in enumerate(zip(line, widths))).rstrip() for line in text)
    out.append("")


def counted(counter):
    return ", ".join("%s (%d)" % (name, count) for name, count in sorted(counter.items()))


# Ends that differ only in an index, three or more of them, are shown once
def grouped(names):
    patterns = collections.defaultdict(list)
    for name in names:
        patterns[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    shown = []
    for pattern, members in sorted(patterns.items()):
        shown += ["%s (%d)" % (pattern, len(members))] if len(members) > 2 else sorted(members)
    return ", ".join(shown)


order = ["broadcast", "partition reset", "cost 0", "cost 1", "cost 2", "cost 3", "result", "selector configuration",
         "tag error", "slice number", "scan in", "scan out", "scan enable", "clock"]
buses = sorted({bus for bus, _ in hops}, key=lambda bus: (order.index(bus) if bus in order else len(order), bus))
summary = []
bus_nets = set()
for bus in buses:
    keys = sorted((key for key in hops if key[0] == bus), key=lambda key: key[1])
    nets = set().union(*(hops[key]["nets"] for key in keys))
    bus_nets |= {net.getId() for net in nets}
    bits = max(pins[bus].values()) if pins[bus] else len({find(net.getId()) for net in nets})
    out.append("%s: %d bits, %d partition pins (%s)" % (bus, bits, sum(pins[bus].values()), counted(pins[bus])))
    out.append("  from: %s" % (counted({name: len(ends) for name, ends in sources[bus].items()}) or "-"))
    out.append("  stations: %s" % (counted(stations[bus]) or "none"))
    for unit in sorted(stations[bus]):
        xs, ys = [x / units for x, _ in places[unit]], [y / units for _, y in places[unit]]
        out.append("    %s placed at x %.1f to %.1f, y %.1f to %.1f um" % (unit, min(xs), max(xs), min(ys), max(ys)))
    if bus == "clock":
        out.append("  only the nets at the partitions' clock pins, the tree itself is in the clock reports")
    lines = []
    for key in keys:
        hop = hops[key]
        lengths, vias = lengths_of(hop["nets"])
        lines.append([key[1] + " -> " + grouped(hop["sinks"]), len(hop["nets"]),
                      len(hop["buffers"])] + [lengths[layer] for layer in layers] + [sum(lengths.values()), vias])
    lengths, vias = lengths_of(nets)
    lines.append(["all hops", len(nets), sum(len(hops[key]["buffers"]) for key in keys)]
                 + [lengths[layer] for layer in layers] + [sum(lengths.values()), vias])
    table(["  hop", "nets", "buffers"] + [layer + " um" for layer in layers] + ["total um", "vias"],
          [["  " + line[0]] + line[1:] for line in lines])
    summary.append([bus, bits, len(nets)] + [lengths[layer] for layer in layers] + [sum(lengths.values()), vias])

# Buses against the whole design
everything, _ = lengths_of(net for net in block.getNets() if net.getId() in bus_nets)
summary.append(["all buses", "", len(bus_nets)] + [everything[layer] for layer in layers]
               + [sum(everything.values()), sum(wires[net_id][1] for net_id in bus_nets)])
summary.append(["whole design", "", len(wires)] + [design[layer] for layer in layers]
               + [sum(design.values()), design_vias])
out.append("Summary")
table(["bus", "bits", "nets"] + [layer + " um" for layer in layers] + ["total um", "vias"], summary)

print("\n".join(out))
if options.output:
    with open(options.output, "w") as file:
        file.write("\n".join(out) + "\n")
