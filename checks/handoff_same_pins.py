import re
import sys
from fractions import Fraction

new_path, previous_path = sys.argv[1:3]
design = "mlw"


def fail(message):
    print(f"FAIL handoff_same_pins: {message}")
    sys.exit(1)


def tokens(text):
    return re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", text))


def statement(words, index):
    end = words.index(";", index)
    return words[index + 1:end], end + 1


def shape(layer, kind, values):
    numbers = [Fraction(value) for value in values]
    if kind == "POLYGON":
        return (layer, kind, tuple(numbers))
    x1, y1, x2, y2 = numbers
    return (layer, kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def microns(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


def words_of(values):
    return " ".join(microns(value) if isinstance(value, Fraction) else value for value in values)


def show(item):
    layer, kind, values = item
    return f"{layer} {kind} {words_of(values)}"


# the macro's header and pins; obstructions follow each layout's own routing and are skipped
def read_lef(path):
    try:
        with open(path) as source:
            words = tokens(source.read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    try:
        return read_macro(words, path)
    except (IndexError, ValueError):
        fail(f"{path} is cut short or holds a malformed number")


def read_macro(words, path):
    starts = [at for at, word in enumerate(words) if word == "MACRO"]
    if len(starts) != 1 or words[starts[0] + 1] != design:
        fail(f"{path} does not hold exactly one macro, {design}")
    header = {"ORIGIN": (Fraction(0), Fraction(0))}
    pins = {}
    index = starts[0] + 2
    while True:
        if index >= len(words):
            fail(f"no END {design} in {path}")
        word = words[index]
        if word == "END" and words[index + 1] == design:
            break
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            values, index = statement(words, index)
            header[word] = tuple(Fraction(value) if re.fullmatch(r"-?[\d.]+", value) else value
                                 for value in values)
        elif word == "OBS":
            index = words.index("END", index) + 1
        elif word == "PIN":
            name = words[index + 1]
            if name in pins:
                fail(f"pin {name} twice in {path}")
            pins[name], index = read_pin(words, index + 2, name, path)
        else:
            fail(f"cannot read '{word}' in macro {design} of {path}")
    if "SIZE" not in header:
        fail(f"no SIZE in {path}")
    return header, pins


def read_pin(words, index, name, path):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "ports": []}
    while not (words[index] == "END" and words[index + 1] == name):
        word = words[index]
        if word in ("DIRECTION", "USE", "SHAPE"):
            values, index = statement(words, index)
            pin[word] = " ".join(values)
        elif word.startswith("ANTENNA"):
            index = statement(words, index)[1]
        elif word == "PORT":
            port, index = read_port(words, index + 1, name, path)
            pin["ports"].append(port)
        else:
            fail(f"pin {name}: cannot read '{word}' in {path}")
    pin["ports"] = sorted(pin["ports"], key=sorted)
    return pin, index + 2


def read_port(words, index, name, path):
    port = set()
    layer = None
    while words[index] != "END":
        word = words[index]
        values, index = statement(words, index)
        if word == "LAYER":
            layer = values[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON") and layer is not None:
            if values[:1] == ["MASK"]:
                values = values[2:]
            port.add(shape(layer, word, values))
        else:
            fail(f"pin {name}: cannot read '{word}' in a port of {path}")
    return frozenset(port), index + 1


new_header, new_pins = read_lef(new_path)
previous_header, previous_pins = read_lef(previous_path)
problems = []

for key in sorted(set(new_header) | set(previous_header)):
    if new_header.get(key) != previous_header.get(key):
        problems.append(f"macro {key}: {words_of(new_header.get(key, ('none',)))}, "
                        f"was {words_of(previous_header.get(key, ('none',)))}")

for name in sorted(set(previous_pins) - set(new_pins)):
    problems.append(f"pin {name}: missing")
for name in sorted(set(new_pins) - set(previous_pins)):
    problems.append(f"pin {name}: not in {previous_path}")

for name in sorted(set(new_pins) & set(previous_pins)):
    pin = new_pins[name]
    previous = previous_pins[name]
    for key in ("DIRECTION", "USE", "SHAPE"):
        if pin[key] != previous[key]:
            problems.append(f"pin {name}: {key} {pin[key]}, was {previous[key]}")
    if len(pin["ports"]) != len(previous["ports"]):
        problems.append(f"pin {name}: {len(pin['ports'])} ports, was {len(previous['ports'])}")
    shapes = set().union(*pin["ports"])
    previous_shapes = set().union(*previous["ports"])
    for item in sorted(shapes - previous_shapes):
        problems.append(f"pin {name}: {show(item)} is new")
    for item in sorted(previous_shapes - shapes):
        problems.append(f"pin {name}: {show(item)} is gone")
    if shapes == previous_shapes and pin["ports"] != previous["ports"]:
        problems.append(f"pin {name}: the same shapes in other ports")

for problem in problems[:50]:
    print(problem)
if len(problems) > 50:
    print(f"... and {len(problems) - 50} more")
supply = [name for name, pin in new_pins.items() if pin["USE"] in ("POWER", "GROUND")]
supply_shapes = sum(len(port) for name in supply for port in new_pins[name]["ports"])
verdict = "FAIL" if problems else "PASS"
print(f"{verdict} handoff_same_pins: {new_path} against {previous_path}, size "
      f"{words_of(new_header['SIZE'])}, {len(new_pins) - len(supply)} signal pins, {len(supply)} supply pins "
      f"with {supply_shapes} shapes: {len(problems)} differences")
sys.exit(1 if problems else 0)
