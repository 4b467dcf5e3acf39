# Pin map of a block from its LEF abstract, as a reStructuredText table

import collections
import re
import sys

if len(sys.argv) != 2:
    raise SystemExit("usage: report_pins.py BLOCK.lef")
path = sys.argv[1]


def fail(message):
    raise SystemExit("%s: %s" % (path, message))


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        fail("line %d: %r is not a number" % (line_number, text))


# Macro size and every pin's shapes, without OBS
macro, size = None, None
pins = {}
pin, layer, section = None, None, None
with open(path) as file:
    for line_number, line in enumerate(file, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section == "OBS":
            section = None if keyword == "END" else section
        elif keyword == "MACRO":
            if macro:
                fail("more than one MACRO (%s and %s)" % (macro, words[1]))
            macro = words[1]
        elif keyword == "SIZE" and macro and pin is None:
            if len(words) < 4 or words[2] != "BY":
                fail("line %d: SIZE is not 'SIZE width BY height'" % line_number)
            size = (number(words[1], line_number), number(words[3], line_number))
        elif keyword == "OBS" and macro:
            section = "OBS"
        elif keyword == "PIN" and macro:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif keyword == "DIRECTION" and section is None:
            pins[pin]["direction"] = words[1].lower()
        elif keyword == "USE" and section is None:
            pins[pin]["use"] = words[1]
        elif keyword == "PORT":
            section, layer = "PORT", None
        elif keyword == "LAYER" and section == "PORT":
            layer = words[1]
        elif keyword == "RECT" and section == "PORT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                fail("line %d: pin %s has a RECT without a layer or with other than four numbers" % (line_number, pin))
            x1, y1, x2, y2 = (number(value, line_number) for value in values)
            pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif section == "PORT" and keyword in ("POLYGON", "VIA", "PATH"):
            fail("line %d: pin %s has a %s shape, and only RECT is read" % (line_number, pin, keyword))
        elif keyword == "END" and section == "PORT":
            section = None
        elif keyword == "END" and words[1:2] == [pin]:
            pin = None

if macro is None or size is None:
    fail("no MACRO with a SIZE")
if pin is not None:
    fail("pin %s has no END" % pin)
width, height = size


# Edge that a shape touches, within half a database unit
def edge_of(name, shape):
    _, x1, y1, x2, y2 = shape
    edges = [edge for edge, touches in [("west", abs(x1) < 5e-4), ("east", abs(x2 - width) < 5e-4),
                                        ("south", abs(y1) < 5e-4), ("north", abs(y2 - height) < 5e-4)] if touches]
    if len(edges) != 1:
        fail("pin %s has a shape at %.3f %.3f %.3f %.3f %s" % (
            name, x1, y1, x2, y2, "off every edge" if not edges else "in a corner (" + ", ".join(edges) + ")"))
    return edges[0]


# Signal pins grouped into buses, power pins counted
buses = collections.defaultdict(list)
power = []
for name, data in pins.items():
    if not data["shapes"]:
        fail("pin %s has no shape" % name)
    if data["use"] in ("POWER", "GROUND"):
        layers = sorted({shape[0] for shape in data["shapes"]})
        power.append("%s (%s, %d shapes on %s)" % (name, data["use"].lower(), len(data["shapes"]), ", ".join(layers)))
        continue
    bus = re.sub(r"\[\d+\]", "", name)
    for shape in data["shapes"]:
        buses[bus].append((name, data["direction"] or "none", edge_of(name, shape), shape))

rows = []
for bus, shapes in buses.items():
    edges = sorted({edge for _, _, edge, _ in shapes})
    layers = sorted({shape[0] for _, _, _, shape in shapes})
    if len(edges) > 1:
        fail("bus %s is spread over edges %s" % (bus, ", ".join(edges)))
    if len(layers) > 1:
        fail("bus %s is spread over layers %s" % (bus, ", ".join(layers)))
    if edges[0] in ("north", "south"):
        start, end = min(shape[1] for *_, shape in shapes), max(shape[3] for *_, shape in shapes)
    else:
        start, end = min(shape[2] for *_, shape in shapes), max(shape[4] for *_, shape in shapes)
    directions = ", ".join(sorted({direction for _, direction, _, _ in shapes}))
    rows.append((edges[0], start, [bus, str(len({name for name, *_ in shapes})), directions, edges[0], layers[0],
                                   "%.3f to %.3f" % (start, end)]))

# Table, by edge and then along it
order = ["west", "east", "south", "north"]
header = ["Port", "Width", "Direction", "Edge", "Layer", "Span along the edge (um)"]
out = ["Die %.3f by %.3f um (MACRO %s). Spans along the north and south edges count from the" % (width, height, macro),
       "west corner, and along the east and west edges from the south corner.", "",
       ".. list-table::", "   :header-rows: 1", ""]
for row in [header] + [row for _, _, row in sorted(rows, key=lambda row: (order.index(row[0]), row[1]))]:
    out += ["   * - " + row[0]] + ["     - " + value for value in row[1:]]
power = sorted(power) or ["none"]
out += ["", "Power pins: %s." % (power[0] if len(power) == 1 else ", ".join(power[:-1]) + " and " + power[-1])]
print("\n".join(out))
