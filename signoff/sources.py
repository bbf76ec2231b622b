#!/usr/bin/env python3
import argparse
import re
import sys

# CHIP GRID
# Horizontal TopMetal2 straps of the chip, placed from the block's top edge, which both revisions keep.
# Each net has one strap per pitch, VDD a quarter pitch below the edge and VSS half a pitch below VDD.
PITCH = 151.2                                  # um, each net
WIDTH = 10.0                                   # um
FIRST = {"VDD": 0.25, "VSS": 0.75}             # strap centre below the top edge, in pitches


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no UNITS, rectangular DIEAREA or SPECIALNETS section")
    return int(units.group(1)), [int(value) for value in die.groups()], section.group(1)


def straps(section, net, dbu):
    found = re.search(r"^\s*- " + re.escape(net) + r" .*?;\s*$", section, re.M | re.S)
    if not found:
        sys.exit(f"net {net} is not in SPECIALNETS")
    result = []
    for wire in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", found.group(0))[1:]:
        fields = wire.split()
        if len(fields) < 2 or fields[0] != "TopMetal1" or not fields[1].isdigit() or int(fields[1]) == 0:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire)
        if len(points) != 2 or "*" in points[0]:
            sys.exit(f"{net}: TopMetal1 wire not read: {wire.strip()[:120]}")
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            sys.exit(f"{net}: TopMetal1 wire is not vertical: {wire.strip()[:120]}")
        result.append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))
    if not result:
        sys.exit(f"net {net} has no TopMetal1 strap")
    return sorted(result)


def strap_rows(net, top, bottom, pitch, width):
    rows = []
    y = top - FIRST[net] * pitch
    while y - width / 2 >= bottom - 1e-6:
        rows.append(round(y, 3))
        y -= pitch
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", help="TOML file to write, else standard output")
    parser.add_argument("--pitch", type=float, default=PITCH, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--width", type=float, default=WIDTH, help="TopMetal2 strap width, um")
    parser.add_argument("--run", help="run name for the header, when the DEF is not the working build's")
    arguments = parser.parse_args()

    dbu, die, section = read_def(arguments.def_file)
    bottom = die[1] / dbu
    top = die[3] / dbu
    command = ["python3 signoff/sources.py", "BUILD/6_final.def" if arguments.run else arguments.def_file]
    if arguments.pitch != PITCH or arguments.width != WIDTH:
        command.append(f"--pitch {arguments.pitch:g} --width {arguments.width:g}")
    if arguments.out:
        command.append(f"--out {arguments.out}")
    origin = f" from the final DEF of {arguments.run}" if arguments.run else ""
    lines = [
        f"# Generated{origin} by {' '.join(command)}, do not edit",
        f"# Sign-off feeds each rail where a TopMetal2 strap of the chip ({arguments.width:g} um, {arguments.pitch:g} um",
        "# pitch per net) crosses one of its TopMetal1 straps",
        "[power]",
    ]
    for net in FIRST:
        rows = strap_rows(net, top, bottom, arguments.pitch, arguments.width)
        points = []
        for x, low, high in straps(section, net, dbu):
            for y in rows:
                if low <= y - arguments.width / 2 and y + arguments.width / 2 <= high:
                    points.append((x, y))
        if not points:
            sys.exit(f"net {net}: no TopMetal1 strap crosses a TopMetal2 strap")
        lines.append(f"sources.{net} = [")
        lines += [f'    ["TopMetal1", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"{net}: {len(rows)} TopMetal2 straps, {len(points)} crossings", file=sys.stderr)

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
