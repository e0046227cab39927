import re
import sys

EDGES = ("north", "west")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"pin comparison: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return tuple(int(value) for value in text.split())


# a rectangle relative to a pin's place, turned by its orientation (W is R90)
def shape(rectangle, place, orientation):
    x0, y0, x1, y1 = rectangle
    turned = {
        "N": (x0, y0, x1, y1),
        "S": (-x1, -y1, -x0, -y0),
        "W": (-y1, x0, -y0, x1),
        "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1),
        "FS": (x0, -y1, x1, -y0),
        "FW": (y0, x0, y1, x1),
        "FE": (-y1, -x1, -y0, -x0),
    }[orientation]
    x, y = place
    return (min(turned[0], turned[2]) + x, min(turned[1], turned[3]) + y,
            max(turned[0], turned[2]) + x, max(turned[1], turned[3]) + y)


def read_def(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        fail(str(error))

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+ -?\d+) \) \( (-?\d+ -?\d+) \) ;", content, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", content, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, rectangular die area or pin section")

    pins = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"^- (\S+) ", statement)
        if not name:
            fail(f"{path}: cannot read the pin statement '{statement[:80]}'")
        ports = []
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+ -?\d+) \) \( (-?\d+ -?\d+) \)", port)
            places = re.findall(r"\+ (FIXED|PLACED|COVER) \( (-?\d+ -?\d+) \) (\S+)", port)
            if not layers and not places:
                continue
            if len(places) != 1 or places[0][2] not in ORIENTATIONS or not layers:
                fail(f"{path}: cannot read the shape and place of pin {name.group(1)}")
            status, place, orientation = places[0]
            place = numbers(place)
            for layer, low, high in layers:
                rectangle = numbers(low) + numbers(high)
                ports.append((layer, status, orientation, place, rectangle, shape(rectangle, place, orientation)))
        if not ports:
            fail(f"{path}: pin {name.group(1)} has no placed shape")
        pins[name.group(1)] = sorted(ports)
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return int(units.group(1)), numbers(die.group(1)) + numbers(die.group(2)), pins


def edge(ports, die):
    for port in ports:
        x0, y0, x1, y1 = port[5]
        if y1 == die[3]:
            return "north"
        if x0 == die[0]:
            return "west"
        if y0 == die[1]:
            return "south"
        if x1 == die[2]:
            return "east"
    return "none"


def describe(ports, units):
    return ", ".join(f"{layer} {status} {orientation} at {tuple(v / units for v in box)}"
                     for layer, status, orientation, place, rectangle, box in ports)


# Revision A's north pins raised by the rise of the north die edge, for a
# taller layout that keeps them at revision A's x coordinates and layers.
def raised(pins, rise):
    return {name: sorted((layer, status, orientation, (place[0], place[1] + rise), rectangle,
                          (box[0], box[1] + rise, box[2], box[3] + rise))
                         for layer, status, orientation, place, rectangle, box in ports)
            for name, ports in pins.items()}


def main():
    arguments = sys.argv[1:]
    follow_north = "--follow-north-edge" in arguments
    arguments = [argument for argument in arguments if argument != "--follow-north-edge"]
    if len(arguments) != 2:
        fail("usage: python3 scripts/compare_pins.py [--follow-north-edge] REVISION_A.def OTHER.def")
    units_a, die_a, pins_a = read_def(arguments[0])
    units_b, die_b, pins_b = read_def(arguments[1])
    if units_a != units_b:
        fail(f"the layouts have {units_a} and {units_b} units a micron")
    edges = EDGES
    if follow_north:
        if (die_a[0], die_a[2]) != (die_b[0], die_b[2]):
            fail("the layouts differ in width")
        rise = die_b[3] - die_a[3]
        names_a = {name for name, ports in pins_a.items() if edge(ports, die_a) == "north"}
        pins_a = raised(pins_a, rise)
        die_a = die_a[:3] + (die_b[3],)
        if {name for name, ports in pins_a.items() if edge(ports, die_a) == "north"} != names_a:
            fail("the raised north pins of revision A do not meet the north edge")
        edges = ("north",)
        print(f"north pins of revision A raised by {rise / units_a} um with the north die edge")

    differences = 0
    for side in edges:
        names_a = {name for name, ports in pins_a.items() if edge(ports, die_a) == side}
        names_b = {name for name, ports in pins_b.items() if edge(ports, die_b) == side}
        if not names_a:
            fail(f"revision A has no pin on the {side} edge")
        missing = sorted(names_a - names_b)
        added = sorted(names_b - names_a)
        moved = sorted(name for name in names_a & names_b if pins_a[name] != pins_b[name])
        for name in missing:
            where = describe(pins_b[name], units_b) if name in pins_b else "absent"
            print(f"  {side} {name}: A {describe(pins_a[name], units_a)}; B {where}")
        for name in added:
            print(f"  {side} {name}: not on this edge in A; B {describe(pins_b[name], units_b)}")
        for name in moved:
            print(f"  {side} {name}: A {describe(pins_a[name], units_a)}; B {describe(pins_b[name], units_b)}")
        count = len(missing) + len(added) + len(moved)
        differences += count
        print(f"{side}: {len(names_a)} pins in A, {len(names_b)} in B, "
              f"{len(names_a & names_b) - len(moved)} equal in layer, shape and place, {count} differ")

    if differences > 0:
        fail(f"{differences} {' or '.join(edges)} pins differ")
    if follow_north:
        print("pin comparison: PASS, every north pin has revision A's layer, shape and x coordinate, on the raised north edge")
    else:
        print("pin comparison: PASS, every north and west pin has revision A's layer, shape and place")


if __name__ == "__main__":
    main()
