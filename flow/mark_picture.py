#!/usr/bin/env python3
"""Marks groups of cells on a floorplan picture drawn from a DEF."""
import argparse
import re
import subprocess
import sys

# Marker colour by the group's name without its number
COLOURS = {"c": "yellow", "ch": "cyan", "ring": "magenta"}


def main():
    parser = argparse.ArgumentParser(description="circle each group of cells named PREFIX<group>_... on a picture")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("picture", metavar="PNG")
    parser.add_argument("output", metavar="OUT")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--resolution", type=float, default=0.27, help="um per pixel of the picture")
    parser.add_argument("--used", metavar="MAP", help="spare map of an ECO: each spare it names gets a red dot")
    arguments = parser.parse_args()

    used_names = set()
    if arguments.used:
        with open(arguments.used) as source:
            used_names = {line.split()[0] for line in source if line.strip() and not line.startswith("#")}
        if not used_names:
            print(f"mark: FAIL, {arguments.used} names no spare")
            sys.exit(1)
    used = []

    units = None
    die = None
    groups = {}
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(arguments.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match and match.group(1) in used_names:
                    used.append((int(match.group(4)), int(match.group(5))))
                if match and match.group(1).startswith(arguments.prefix):
                    group = match.group(1)[len(arguments.prefix):].split("_")[0]
                    groups.setdefault(group, []).append((int(match.group(4)), int(match.group(5))))
    if used_names and len(used) != len(used_names):
        print(f"mark: FAIL, {len(used_names) - len(used)} spares of {arguments.used} not found in {arguments.def_file}")
        sys.exit(1)
    if units is None or die is None or not groups:
        print(f"mark: FAIL, {arguments.def_file} has no units, die area or cells named {arguments.prefix}*")
        sys.exit(1)

    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True,
                          check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = arguments.resolution * units
    left = (width - (die[2] - die[0]) / scale) / 2
    top = (height - (die[3] - die[1]) / scale) / 2

    # The picture is centred on the die, north up
    draws = []
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        column = left + (x - die[0]) / scale
        row = top + (die[3] - y) / scale
        colour = COLOURS.get(re.sub(r"\d+$", "", group), "white")
        draws += ["-stroke", colour, "-draw", f"circle {column:.1f},{row:.1f} {column + 6:.1f},{row:.1f}"]
    dots = []
    for x, y in used:
        column = left + (x - die[0]) / scale
        row = top + (die[3] - y) / scale
        dots += ["-draw", f"circle {column:.1f},{row:.1f} {column + 2.5:.1f},{row:.1f}"]
    if dots:
        draws += ["-fill", "red", "-stroke", "red", "-strokewidth", "1", *dots]
    subprocess.run(["convert", arguments.picture, "-fill", "none", "-strokewidth", "2", *draws, arguments.output],
                   check=True)
    if used:
        print(f"mark: {len(used)} used spares dotted on {arguments.output}")
    print(f"mark: {len(groups)} groups circled on {arguments.output}")


if __name__ == "__main__":
    main()
