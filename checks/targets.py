"""Utilisation, SLVT share and top channel widths of a level's final database.

Run as: openroad -no_init -exit -python checks/targets.py LEVEL [DATABASE] [--block NAME=DATABASE ...]
"""

import argparse
import os
import re
import sys

import odb

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The partitions' cores were sized at these densities, and we allow 2 points either way for the
# cells that timing repair, the clock tree and hold buffers add or remove after placement.
UTILISATION_TARGETS = {"dfd_slice": 53.0, "dfd_selector": 55.0}
UTILISATION_TOLERANCE = 2.0
SLVT_LIMIT = 32.0
PLAIN_CHANNEL_LIMIT = 12.0

VT_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP")


class Unreadable(Exception):
    pass


def open_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise Unreadable(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    return chip.getBlock()


def vt_counts(block):
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in SKIPPED_TYPES or kind.startswith("ENDCAP"):
            continue
        if not kind.startswith("CORE"):
            raise Unreadable(f"{inst.getName()} is a {master.getName()} of class {kind}")
        match = VT_PATTERN.search(master.getName())
        if match is None:
            raise Unreadable(f"no threshold voltage in the cell name {master.getName()}")
        counts[match.group(1)] += 1
    return counts


def slvt_row(where, counts):
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"{where} has no standard cells")
    share = 100.0 * counts["SL"] / total
    detail = f"{counts['SL']} of {total} cells"
    return ("SLVT share", where, f"{share:.2f} %", f"at most {SLVT_LIMIT:.0f} %", share <= SLVT_LIMIT, detail)


def utilisation_row(level, block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    if core_area <= 0:
        raise Unreadable(f"{level} has no core area")
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_SPACER":
            cell_area += area
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    target = UTILISATION_TARGETS[level]
    passed = abs(utilisation - target) <= UTILISATION_TOLERANCE
    detail = f"cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2"
    limit = f"{target:.0f} +- {UTILISATION_TOLERANCE:.0f} %"
    return ("utilisation", level, f"{utilisation:.2f} %", limit, passed, detail)


# Channels at the top

def short_name(inst):
    name = inst.getName().replace("\\", "")
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    return name.split(".")[0]


def pin_side(inst):
    """Edge of a macro that its signal pins lie on."""
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    if not pins:
        raise Unreadable(f"{inst.getName()} has no signal pins")
    x0 = min(pin.xMin() for pin in pins)
    y0 = min(pin.yMin() for pin in pins)
    x1 = max(pin.xMax() for pin in pins)
    y1 = max(pin.yMax() for pin in pins)
    distances = {
        "west": x0 - box.xMin(),
        "east": box.xMax() - x1,
        "south": y0 - box.yMin(),
        "north": box.yMax() - y1,
    }
    return min(distances, key=distances.get)


def uncovered(low, high, covers):
    """Parts of low..high that no interval of covers overlaps."""
    parts = [(low, high)]
    for cover_low, cover_high in covers:
        parts = [piece for start, end in parts
                 for piece in ((start, min(end, cover_low)), (max(start, cover_high), end))
                 if piece[1] > piece[0]]
    return parts


def channel_rows(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    outside = 10 * units
    objects = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if not inst.isPlaced():
            raise Unreadable(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        side = pin_side(inst) if master.getName().startswith("fakeram") else None
        objects.append((short_name(inst), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), side))
    if not objects:
        raise Unreadable("the top has no placed macros or blocks")
    objects += [
        ("core west edge", (core.xMin() - outside, core.yMin(), core.xMin(), core.yMax()), None),
        ("core east edge", (core.xMax(), core.yMin(), core.xMax() + outside, core.yMax()), None),
        ("core south edge", (core.xMin(), core.yMin() - outside, core.xMax(), core.yMin()), None),
        ("core north edge", (core.xMin(), core.yMax(), core.xMax(), core.yMax() + outside), None),
    ]

    rows = []
    # axis 0: gaps in x between a west and an east object; axis 1: gaps in y
    for axis, (near_side, far_side) in ((0, ("east", "west")), (1, ("north", "south"))):
        across = 1 - axis
        for near_name, near, near_pins in objects:
            for far_name, far, far_pins in objects:
                gap_low, gap_high = near[axis + 2], far[axis]
                low, high = max(near[across], far[across]), min(near[across + 2], far[across + 2])
                if gap_high <= gap_low or high <= low:
                    continue
                between = [(box[across], box[across + 2]) for _, box, _ in objects
                           if box[axis] < gap_high and gap_low < box[axis + 2]]
                facing = uncovered(low, high, between)
                length = sum(end - start for start, end in facing)
                # Two objects that face each other over less than their distance look along a channel, not across it
                if length < gap_high - gap_low:
                    continue
                width = (gap_high - gap_low) / units
                # The I/O channels along the west and east edges and the channels that SRAM pins face hold
                # logic; every other gap between macros, blocks and the core edge is a plain channel
                edges = (near_name, far_name)
                io_channel = "core west edge" in edges or "core east edge" in edges
                pins_facing = near_pins == near_side or far_pins == far_side
                kind = "logic" if io_channel or pins_facing else "plain"
                extent = (facing[0][0] / units, facing[-1][1] / units)
                span = (gap_low / units, gap_high / units)
                x_range, y_range = (span, extent) if axis == 0 else (extent, span)
                where = (f"{near_name} to {far_name}, x {x_range[0]:.2f}-{x_range[1]:.2f}, "
                         f"y {y_range[0]:.2f}-{y_range[1]:.2f}")
                if kind == "plain":
                    limit = f"at most {PLAIN_CHANNEL_LIMIT:.0f} um"
                    passed = gap_high - gap_low <= round(PLAIN_CHANNEL_LIMIT * units)
                else:
                    limit = "not judged"
                    passed = None
                rows.append(((x_range[0], y_range[0]), (f"{kind} channel", where, f"{width:.3f} um", limit, passed, "")))
    return [row for _, row in sorted(rows)]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure")
    parser.add_argument("level", choices=["dfd_slice", "dfd_selector", "dfd_top"])
    parser.add_argument("database", nargs="?")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DATABASE",
                        help="database of a partition for the whole design's SLVT share")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    level = arguments.level
    database_path = arguments.database or os.path.join(REPO_DIR, "build", level, "6_final.odb")
    block_paths = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        if level != "dfd_top" or not path:
            print(f"ERROR --block {entry}: only the top takes partition databases, as NAME=DATABASE")
            sys.exit(2)
        block_paths[name] = path

    rows = []
    try:
        block = open_block(database_path)
        counts = vt_counts(block)
        rows.append(slvt_row(level, counts))
        if level in UTILISATION_TARGETS:
            rows.append(utilisation_row(level, block))
        else:
            instances = {}
            for inst in block.getInsts():
                master = inst.getMaster()
                if master.isBlock() and not master.getName().startswith("fakeram"):
                    instances[master.getName()] = instances.get(master.getName(), 0) + 1
            if not instances:
                raise Unreadable("the top instantiates no partitions")
            unknown = sorted(block_paths.keys() - instances.keys())
            if unknown:
                raise Unreadable(f"the top has no instance of {', '.join(unknown)}")

            # Whole design: the top's own cells and every partition instance's
            whole = dict(counts)
            for name, number in sorted(instances.items()):
                path = block_paths.get(name, os.path.join(REPO_DIR, "build", name, "6_final.odb"))
                partition_counts = vt_counts(open_block(path))
                print(f"{name}: {number} instances, cells from {path}")
                for vt in whole:
                    whole[vt] += number * partition_counts[vt]
            rows.append(slvt_row("whole design", whole))
            rows += channel_rows(block)
    except Unreadable as error:
        print(f"ERROR {error}")
        print(f"TARGETS FAIL: {level} could not be measured")
        sys.exit(2)

    header = ("target", "where", "measured", "limit", "result")
    verdicts = {True: "pass", False: "MISS", None: "-"}
    table = [header] + [(target, where, measured, limit, verdicts[passed])
                        for target, where, measured, limit, passed, _ in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    print(f"targets of {level} from {database_path}")
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for target, where, _, _, _, detail in rows:
        if detail:
            print(f"{target} of {where}: {detail}")

    misses = sum(1 for row in rows if row[4] is False)
    print(f"TARGETS {'FAIL' if misses else 'PASS'}: {level}, {misses} misses")
    sys.exit(1 if misses else 0)


main()
