import re
import sys
from fractions import Fraction

import pya

lef_path, def_path, gds_path, tech_path = sys.argv[1:5]
design = "mlw"
problems = []


def fail(message):
    print(f"FAIL handoff_lef: {message}")
    sys.exit(1)


def tokens(text):
    return re.findall(r"[()]|[^\s()]+", re.sub(r"#[^\n]*", "", text))


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def microns(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


def show(shape):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} ({microns(x1)} {microns(y1)}) ({microns(x2)} {microns(y2)})".strip()


# abstract: outline and the pin shapes of the macro
def read_lef(path):
    with open(path) as source:
        words = tokens(source.read())
    try:
        at = words.index("MACRO")
    except ValueError:
        fail(f"no MACRO in {path}")
    if words[at + 1] != design:
        fail(f"macro {words[at + 1]} in {path}, not {design}")
    origin = (Fraction(0), Fraction(0))
    size = None
    pins = {}
    index = at + 2
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == design:
            break
        if word == "ORIGIN":
            origin = (Fraction(words[index + 1]), Fraction(words[index + 2]))
            index += 4
        elif word == "SIZE":
            size = (Fraction(words[index + 1]), Fraction(words[index + 3]))
            index += 5
        elif word == "PIN":
            name = words[index + 1]
            pin = pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                word = words[index]
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                    index += 3
                elif word == "USE":
                    pin["use"] = words[index + 1]
                    index += 3
                elif word == "LAYER":
                    layer = words[index + 1]
                    index += 3
                elif word == "RECT":
                    if layer is None:
                        fail(f"RECT without LAYER in pin {name}")
                    values = [Fraction(value) for value in words[index + 1:index + 5]]
                    pin["shapes"].add((layer, box(*values)))
                    index += 6
                elif word in ("PORT", "END", "CLASS"):
                    index += 1 if word != "CLASS" else 3
                elif word in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                    index = words.index(";", index) + 1
                else:
                    fail(f"pin {name}: cannot read '{word}' in {path}")
            index += 2
        else:
            index += 1
    if size is None:
        fail(f"no SIZE for {design} in {path}")
    # the macro's shapes move by its origin when it is placed at (0, 0)
    outline = box(0, 0, size[0], size[1])
    for name, pin in pins.items():
        pin["shapes"] = {(layer, tuple(value + origin[i % 2] for i, value in enumerate(rect)))
                         for layer, rect in pin["shapes"]}
    return outline, pins


# layout: die area and the PINS section, each port moved to its place
def orient(x, y, code):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[code]


def read_def(path):
    text = []
    units = outline = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = line
            elif line.startswith("PINS ") or text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or outline is None or not text:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    points = [Fraction(int(value), units) for value in re.findall(r"-?\d+", outline)]
    if len(points) != 4:
        fail(f"die area of {path} is not a rectangle")
    outline = box(*points)
    pins = {}
    for statement in " ".join(text[1:-1]).split(";"):
        words = tokens(statement)
        if not words:
            continue
        if words[0] != "-":
            fail(f"cannot read pin statement '{statement.strip()[:60]}'")
        name = words[1]
        pin = pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = [[]]
        placements = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                fail(f"pin {name}: cannot read '{word}' in {path}")
            keyword = words[index + 1]
            if keyword == "PORT":
                if ports[-1] or len(placements) == len(ports):
                    ports.append([])
                index += 2
            elif keyword in ("NET", "DIRECTION", "USE"):
                if keyword == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif keyword == "USE":
                    pin["use"] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = [Fraction(int(words[index + offset]), units) for offset in (1, 2, 5, 6)]
                ports[-1].append((layer, values))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                placements.append((Fraction(int(words[index + 3]), units),
                                   Fraction(int(words[index + 4]), units), words[index + 6]))
                index += 7
            else:
                fail(f"pin {name}: cannot read '+ {keyword}' in {path}")
        ports = [port for port in ports if port]
        if len(ports) != len(placements):
            fail(f"pin {name}: {len(ports)} ports but {len(placements)} placements in {path}")
        for port, (x, y, code) in zip(ports, placements):
            for layer, (x1, y1, x2, y2) in port:
                a = orient(x1, y1, code)
                b = orient(x2, y2, code)
                pin["shapes"].add((layer, box(a[0] + x, a[1] + y, b[0] + x, b[1] + y)))
    return outline, pins


# stream: pin shapes carry the pin's name as property 1, labels name the pins
def read_gds(path, tech):
    with open(tech) as source:
        pairs = re.findall(r"'(\S+) : (\d+)/(\d+)'", source.read())
    if not pairs:
        fail(f"no layer map in {tech}")
    names = {(int(layer), int(datatype)): name for name, layer, datatype in pairs}
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} in {path}")
    dbu = Fraction(str(layout.dbu))
    outline = None
    pins = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        for shape in top.shapes(index).each():
            if name == "DIEAREA" and shape.is_box():
                rect = shape.box
                outline = box(rect.left * dbu, rect.bottom * dbu, rect.right * dbu, rect.top * dbu)
            elif name.endswith(".PIN"):
                pin = shape.property(1)
                if not shape.is_box() or pin is None:
                    problems.append(f"gds: a shape on {name} without a box or pin name")
                    continue
                rect = shape.box
                pins.setdefault(str(pin), set()).add(
                    (name[:-4], box(rect.left * dbu, rect.bottom * dbu, rect.right * dbu, rect.top * dbu)))
            elif name.endswith(".LABEL") and shape.is_text():
                labels.setdefault(shape.text.string, []).append(
                    (name[:-6], shape.text.x * dbu, shape.text.y * dbu))
    if outline is None:
        fail(f"no die area box in {path}")
    return outline, pins, labels


lef_outline, lef_pins = read_lef(lef_path)
def_outline, def_pins = read_def(def_path)
gds_outline, gds_pins, gds_labels = read_gds(gds_path, tech_path)

for source, outline in (("def", def_outline), ("gds", gds_outline)):
    if outline != lef_outline:
        problems.append(f"outline: lef {show(('', lef_outline))} but {source} {show(('', outline))}")

for source, pins in (("def", def_pins), ("gds", gds_pins)):
    for name in sorted(set(lef_pins) - set(pins)):
        problems.append(f"pin {name}: in lef, not in {source}")
    for name in sorted(set(pins) - set(lef_pins)):
        problems.append(f"pin {name}: in {source}, not in lef")

for name, pin in sorted(lef_pins.items()):
    if not pin["shapes"]:
        problems.append(f"pin {name}: no shape in lef")
    if name in def_pins:
        other = def_pins[name]
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                problems.append(f"pin {name}: {key} {pin[key]} in lef, {other[key]} in def")
    for source, pins in (("def", def_pins), ("gds", gds_pins)):
        if name not in pins:
            continue
        shapes = pins[name] if source == "gds" else pins[name]["shapes"]
        for shape in sorted(pin["shapes"] - shapes):
            problems.append(f"pin {name}: lef shape {show(shape)} not in {source}")
        for shape in sorted(shapes - pin["shapes"]):
            problems.append(f"pin {name}: {source} shape {show(shape)} not in lef")
    inside = [(layer, x, y) for layer, x, y in gds_labels.get(name, [])
              if any(layer == shape_layer and x1 <= x <= x2 and y1 <= y <= y2
                     for shape_layer, (x1, y1, x2, y2) in pin["shapes"])]
    if not inside:
        problems.append(f"pin {name}: no label of its own on one of its shapes in gds")

for problem in problems[:50]:
    print(problem)
if len(problems) > 50:
    print(f"... and {len(problems) - 50} more")
shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
verdict = "FAIL" if problems else "PASS"
print(f"{verdict} handoff_lef: outline {show(('', lef_outline))}, {len(lef_pins)} pins, {shapes} shapes "
      f"against {def_path} and {gds_path}: {len(problems)} differences")
sys.exit(1 if problems else 0)
