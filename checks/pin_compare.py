#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

# The placed pin shape is the port rectangle turned by the orientation, then moved to the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    scale = Fraction(1, int(units.group(1)))
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise DefError(f"{path} has no DIEAREA line")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        raise DefError(f"{path}: the die is a polygon of {len(corners)} points, only a rectangle is compared")
    (xa, ya), (xb, yb) = corners
    die_box = tuple(value * scale for value in (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no PINS section")
    statements = [s.strip() for s in re.split(r";\s*$", section.group(2), flags=re.M) if s.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"{path}: PINS {section.group(1)} announced, {len(statements)} pins read")
    pins = {}
    for statement in statements:
        name, pin = parse_pin(path, statement, scale)
        if name in pins:
            raise DefError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    return die_box, pins


def parse_pin(path, statement, scale):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: cannot read pin statement '{statement[:60]}'")
    name = tokens[1]
    use = "SIGNAL"
    ports = []
    rects = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                rects = []
                ports.append({"rects": rects, "place": None})
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = tokens[index:index + 8]
                if len(values) < 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise DefError(f"{path}: cannot read a LAYER shape of pin {name}")
                if not ports:
                    ports.append({"rects": rects, "place": None})
                rects.append((layer, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                values = tokens[index + 2:index + 7]
                if len(values) < 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise DefError(f"{path}: cannot read the placement of pin {name}")
                if not ports:
                    ports.append({"rects": rects, "place": None})
                ports[-1]["place"] = (int(values[1]), int(values[2]), values[4])
                index += 7
            elif keyword in ("POLYGON", "VIA"):
                raise DefError(f"{path}: pin {name} has a {keyword} shape, which is not compared")
            else:
                index += 2
        else:
            index += 1
    shapes = []
    for port in ports:
        if port["place"] is None:
            raise DefError(f"{path}: pin {name} is not placed")
        x0, y0, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, xa, ya, xb, yb in port["rects"]:
            (pa, qa), (pb, qb) = turn(xa, ya), turn(xb, yb)
            shapes.append((layer,) + tuple(value * scale for value in (
                x0 + min(pa, pb), y0 + min(qa, qb), x0 + max(pa, pb), y0 + max(qa, qb))))
    if not shapes:
        raise DefError(f"{path}: pin {name} has no shape")
    return name, {"use": use, "shapes": sorted(shapes)}


def side_of(shape, die):
    layer, xa, ya, xb, yb = shape
    sides = [side for side, touches in (("west", xa == die[0]), ("east", xb == die[2]),
                                        ("south", ya == die[1]), ("north", yb == die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def microns(value):
    return f"{float(value):.3f}"


def describe(shape):
    layer, xa, ya, xb, yb = shape
    return f"{layer} ({microns(xa)}, {microns(ya)}) ({microns(xb)}, {microns(yb)})"


def compare(first_path, second_path, offset):
    first_die, first_pins = read_def(first_path)
    second_die, second_pins = read_def(second_path)
    dx, dy = offset
    second_die = (second_die[0] + dx, second_die[1] + dy, second_die[2] + dx, second_die[3] + dy)
    for pin in second_pins.values():
        pin["shapes"] = [(layer, xa + dx, ya + dy, xb + dx, yb + dy) for layer, xa, ya, xb, yb in pin["shapes"]]

    faults = []
    missing = sorted(set(first_pins) - set(second_pins))
    added = sorted(set(second_pins) - set(first_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing in {second_path}: {', '.join(missing[:10])}")
    if added:
        faults.append(f"{len(added)} pins added in {second_path}: {', '.join(added[:10])}")

    counts = {"west": 0, "north": 0, "east": 0, "south": 0}
    south_first = []
    south_second = []
    supplies = 0
    for name in sorted(set(first_pins) & set(second_pins)):
        first = first_pins[name]
        second = second_pins[name]
        if first["use"] != second["use"]:
            faults.append(f"pin {name} is {first['use']} in the first DEF and {second['use']} in the second")
            continue
        if first["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        if len(first["shapes"]) != 1 or len(second["shapes"]) != 1:
            faults.append(f"pin {name} has {len(first['shapes'])} and {len(second['shapes'])} shapes, one expected")
            continue
        old, new = first["shapes"][0], second["shapes"][0]
        side = side_of(old, first_die)
        new_side = side_of(new, second_die)
        if side is None:
            faults.append(f"pin {name} lies on no single edge of the first die: {describe(old)}")
            continue
        if new_side != side:
            faults.append(f"pin {name} moved from the {side} edge to {new_side or 'no edge'}: "
                          f"{describe(old)} against {describe(new)}")
            continue
        counts[side] += 1
        if side != "south":
            if new != old:
                faults.append(f"{side} pin {name} moved: {describe(old)} against {describe(new)}")
            continue
        if (new[0], new[1], new[3], new[4] - new[2]) != (old[0], old[1], old[3], old[4] - old[2]):
            faults.append(f"south pin {name} changed its x, layer or size: {describe(old)} against {describe(new)}")
        south_first.append((old[1], name))
        south_second.append((new[1], name))

    order_first = [name for x, name in sorted(south_first)]
    order_second = [name for x, name in sorted(south_second)]
    if order_first != order_second:
        position = next(i for i, (a, b) in enumerate(zip(order_first, order_second)) if a != b)
        faults.append(f"south pin order differs at position {position}: {order_first[position]} in the first DEF, "
                      f"{order_second[position]} in the second")

    if faults:
        for fault in faults:
            print(f"pin_compare: {fault}", file=sys.stderr)
        print(f"pin_compare FAILED: {len(faults)} differences between {first_path} and {second_path}",
              file=sys.stderr)
        return 1
    shift = second_die[1] - first_die[1]
    print(f"pin_compare passed: {sum(counts.values())} signal pins ({counts['west']} west, {counts['north']} north "
          f"and {counts['east']} east identical, {counts['south']} south in order with the same x, layer and size "
          f"on the south edge {microns(shift)} um higher), {supplies} supply pins present in both")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two revisions from their final DEF files.")
    parser.add_argument("first", help="DEF of the revision whose pins are kept")
    parser.add_argument("second", help="DEF of the revision with the moved south edge")
    parser.add_argument("--offset", nargs=2, type=Fraction, default=(Fraction(0), Fraction(0)),
                        metavar=("DX", "DY"),
                        help="um added to the second DEF's coordinates to bring them into the first one's frame")
    arguments = parser.parse_args()
    try:
        return compare(arguments.first, arguments.second, arguments.offset)
    except DefError as error:
        print(f"pin_compare FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
