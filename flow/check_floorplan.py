"""Hold a placed database to the level's floorplan and scan settings.

Run as: LEVEL=dfd_slice openroad -no_init -exit -python flow/check_floorplan.py [database]
"""

import fnmatch
import os
import sys

from openroad import Design, Tech

MEMORY_ORIENTATIONS = {"R0", "MY"}
PARTITION_ORIENTATIONS = {"dfd_slice": {"R0", "MX"}, "dfd_selector": {"R0"}}
MIN_ROW_WIDTH = 14.0
REPAIR_ALLOWANCE = 0.10


def tcl_value(design, name):
    return design.evalTclString(f"set {name}")


def layer_index(tech, name):
    return tech.getDB().getTech().findLayer(name).getRoutingLevel()


def clock_root(net):
    for _ in range(16):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        upstream = None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            for pin in ("CLK", "A"):
                source = iterm.getInst().findITerm(pin)
                if source is not None and source.getNet() is not None:
                    upstream = source.getNet()
                    break
        if upstream is None:
            return None
        net = upstream
    return None


def check_outline(block, outline, misses):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / units, die.dy() / units
    print(f"outline {width:.3f} x {height:.3f} um (frozen {outline[0]:.3f} x {outline[1]:.3f} um)")
    if abs(width - outline[0]) > 0.0005 or abs(height - outline[1]) > 0.0005:
        misses.append(f"outline {width:.3f} x {height:.3f} um is not the frozen {outline[0]:.3f} x {outline[1]:.3f} um")


def check_utilisation(block, target, misses):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        cell_area += master.getWidth() * master.getHeight() / units**2
    utilisation = cell_area / core_area
    print(f"utilisation {utilisation:.3f} (target {target:.2f})")
    if not target - 0.01 <= utilisation <= target + REPAIR_ALLOWANCE:
        misses.append(f"utilisation {utilisation:.3f} is outside {target:.2f} to {target + REPAIR_ALLOWANCE:.2f}")


def check_macros(block, halo, memories, misses):
    units = block.getDbUnitsPerMicron()
    keepout = round(halo * units)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        name = macro.getName()
        orientation = macro.getOrient()
        master = macro.getMaster().getName()
        if master in memories and orientation not in MEMORY_ORIENTATIONS:
            misses.append(f"{name} is placed {orientation}, not R0 or MY")
        allowed = PARTITION_ORIENTATIONS.get(master)
        if allowed and orientation not in allowed:
            misses.append(f"{name} is placed {orientation}, not {' or '.join(sorted(allowed))}")
        box = macro.getBBox()
        x0, y0 = box.xMin() - keepout, box.yMin() - keepout
        x1, y1 = box.xMax() + keepout, box.yMax() + keepout
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            other = inst.getBBox()
            if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
                misses.append(f"{inst.getName()} lies in the halo of {name}")
                break
        for row in block.getRows():
            other = row.getBBox()
            if other.xMin() < x1 and x0 < other.xMax() and other.yMin() < y1 and y0 < other.yMax():
                misses.append(f"row {row.getName()} enters the halo of {name}")
                break
    for row in block.getRows():
        width = row.getBBox().dx() / units
        if width < MIN_ROW_WIDTH:
            misses.append(f"row {row.getName()} is {width:.2f} um wide, under {MIN_ROW_WIDTH} um")
    print(f"macros {len(macros)}, rows {len(block.getRows())}")


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = {
        "north": box.yMax() == die.yMax(),
        "south": box.yMin() == die.yMin(),
        "east": box.xMax() == die.xMax(),
        "west": box.xMin() == die.xMin(),
    }
    return [side for side, touches in sides.items() if touches]


def check_pins(block, tech, sides, top_layer, misses):
    top = layer_index(tech, top_layer)
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        count += 1
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        placed = pin_side(block, bterm) if bterm.getFirstPinPlacementStatus() != "NONE" else []
        if not placed:
            misses.append(f"pin {name} is not on the die edge")
        elif wanted and not set(wanted[:1]) & set(placed):
            misses.append(f"pin {name} is on the {placed[0]} edge, not the {wanted[0]}")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    misses.append(f"pin {name} is on {box.getTechLayer().getName()}, above {top_layer}")
    print(f"signal pins {count}")


def check_power(block, tech, top_layer, pin_layer, misses):
    top = layer_index(tech, top_layer)
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    misses.append(f"{net.getName()} has a strap on {layer.getName()}, above {top_layer}")
                    break
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for pin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        if pin_layer not in layers:
            misses.append(f"supply {name} has no pins on {pin_layer}")


BUFFER_PREFIXES = ("BUF", "INV", "HB")


def chain_successors(net, scan_flop):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    inputs, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master == scan_flop and iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif master.startswith(BUFFER_PREFIXES):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return inputs, ports


def chain_source(net):
    """Port that drives a net through buffers and inverters."""
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(BUFFER_PREFIXES):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def port_index(name):
    return name[name.index("[") + 1:-1] if "[" in name else ""


def check_partition_chains(block, used_ports, scan_flop, misses):
    """Each partition chain runs from a top scan_in to the scan_out of the same index."""
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName() not in PARTITION_ORIENTATIONS:
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if not pin.startswith("scan_in"):
                continue
            label = f"{inst.getName()}/{pin}"
            output = inst.findITerm(pin.replace("scan_in", "scan_out"))
            if iterm.getNet() is None or output is None or output.getNet() is None:
                misses.append(f"{label} or its scan_out is unconnected")
                continue
            source = chain_source(iterm.getNet())
            loads, ports = chain_successors(output.getNet(), scan_flop)
            if source is None or not source.startswith("scan_in") or loads or len(ports) != 1:
                misses.append(f"{label} is not stitched between top scan ports ({source}, {ports}, {len(loads)} flops)")
                continue
            if port_index(source) != port_index(ports[0]):
                misses.append(f"{label} runs from {source} to {ports[0]}")
            for port in (source, ports[0]):
                if port in used_ports:
                    misses.append(f"{port} serves more than one chain")
                used_ports.add(port)
            count += 1
    if count:
        print(f"partition chains {count}")


def check_scan(block, chains, scan_flop, misses):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == scan_flop}
    covered = set()
    used_ports = set()
    for clock, inputs, outputs in chains:
        for scan_in, scan_out in zip(inputs, outputs):
            used_ports.update((scan_in, scan_out))
            net = block.findBTerm(scan_in).getNet()
            members = []
            while net is not None:
                loads, ports = chain_successors(net, scan_flop)
                if scan_out in ports and not loads:
                    break
                if len(loads) != 1:
                    misses.append(f"{scan_in}: {len(loads)} scan inputs after {len(members)} flops")
                    net = None
                    break
                flop = loads[0]
                if flop.getName() in covered or flop.getName() in members:
                    misses.append(f"{scan_in}: {flop.getName()} is on a chain twice")
                    net = None
                    break
                members.append(flop.getName())
                root = clock_root(flop.findITerm("CLK").getNet())
                if root != clock:
                    misses.append(f"{scan_in}: {flop.getName()} is clocked by {root}, not {clock}")
                net = flop.findITerm("QN").getNet()
            if net is None:
                continue
            if members and "first_stage" in members[-1]:
                misses.append(f"{scan_in} ends on the synchronizer stage {members[-1]}")
            covered.update(members)
            print(f"chain {scan_in} to {scan_out}: {len(members)} flops on {clock}")
    missing = flops - covered
    if missing:
        misses.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    check_partition_chains(block, used_ports, scan_flop, misses)
    scan_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith(("scan_in", "scan_out"))}
    if scan_ports - used_ports:
        misses.append(f"scan ports on no chain: {', '.join(sorted(scan_ports - used_ports))}")


def main():
    level = os.environ["LEVEL"]
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    build_dir = os.environ.get("BUILD_DIR", os.path.join(os.path.dirname(flow_dir), "build", level))
    database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "4_place.odb")

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {flow_dir}/common.tcl")
    tech.readLef(tcl_value(design, "tech_lef"))
    for lef in design.evalTclString("concat [cell_lefs $place_vts] [memory_lefs] $extra_lefs").split():
        tech.readLef(lef)
    design.readDb(database)
    block = design.getBlock()

    misses = []
    check_outline(block, [float(value) for value in tcl_value(design, "outline").split()], misses)
    check_utilisation(block, float(tcl_value(design, "utilisation")), misses)
    check_macros(block, float(tcl_value(design, "macro_halo")), tcl_value(design, "memories").split(), misses)
    top_layer = tcl_value(design, "top_layer")
    sides = {}
    for side in ("north", "south", "east", "west"):
        patterns = design.evalTclString(f"expr {{[dict exists $pin_sides {side}] ? [dict get $pin_sides {side}] : {{}}}}")
        sides[side] = patterns.split()
    check_pins(block, tech, sides, top_layer, misses)
    check_power(block, tech, top_layer, tcl_value(design, "pdn_pin_layer"), misses)
    chains = []
    for index in range(int(design.evalTclString("llength $scan_chains"))):
        clock = design.evalTclString(f"lindex $scan_chains {index} 0")
        inputs = design.evalTclString(f"lindex $scan_chains {index} 1").split()
        outputs = design.evalTclString(f"lindex $scan_chains {index} 2").split()
        chains.append((clock, inputs, outputs))
    check_scan(block, chains, tcl_value(design, "scan_flop"), misses)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"floorplan check of {database}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
