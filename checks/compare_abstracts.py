#!/usr/bin/env python3
"""Compares two LEF abstracts of one block: outline, site, class and every pin must be equal."""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    with open(path) as source:
        lines = [line.strip() for line in source]
    macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+$", line)]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} MACRO statements, not one")
    start = macros[0]
    name = lines[start].split()[1]
    header = []
    pins = {}
    obstructions = 0
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if not line or line.startswith("#"):
            index += 1
            continue
        if line == f"END {name}":
            return name, header, pins, obstructions
        match = re.match(r"PIN\s+(\S+)$", line)
        if match:
            pin = match.group(1)
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"END {pin}":
                if lines[index]:
                    body.append(re.sub(r"\s+", " ", lines[index]))
                index += 1
            if index == len(lines):
                raise Unreadable(f"{path}: pin {pin} has no END")
            if pin in pins:
                raise Unreadable(f"{path}: pin {pin} is given twice")
            pins[pin] = body
        elif line == "OBS":
            index += 1
            while index < len(lines) and lines[index] != "END":
                obstructions += 1
                index += 1
            if index == len(lines):
                raise Unreadable(f"{path}: OBS has no END")
        else:
            header.append(re.sub(r"\s+", " ", line))
        index += 1
    raise Unreadable(f"{path}: MACRO {name} has no END")


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of a new layout against that of a release")
    parser.add_argument("reference", metavar="REFERENCE_LEF")
    parser.add_argument("abstract", metavar="LEF")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        abstract = read_abstract(arguments.abstract)
    except OSError as error:
        print(f"abstract: FAIL, cannot read {error.filename}: {error.strerror}")
        sys.exit(2)
    except Unreadable as error:
        print(f"abstract: FAIL, {error}")
        sys.exit(2)

    differences = []
    if reference[0] != abstract[0]:
        differences.append(f"macro {abstract[0]} against {reference[0]}")
    if reference[1] != abstract[1]:
        for line in sorted(set(reference[1]) ^ set(abstract[1])):
            side = "reference" if line in reference[1] else "new"
            differences.append(f"header line only in the {side}: {line}")
    for pin in sorted(set(reference[2]) | set(abstract[2])):
        if pin not in abstract[2]:
            differences.append(f"pin {pin} is missing")
        elif pin not in reference[2]:
            differences.append(f"pin {pin} is new")
        elif reference[2][pin] != abstract[2][pin]:
            differences.append(f"pin {pin} differs in {sum(a != b for a, b in zip(reference[2][pin], abstract[2][pin])) + abs(len(reference[2][pin]) - len(abstract[2][pin]))} lines")

    print(f"abstract: {len(abstract[2])} pins against {len(reference[2])}, "
          f"{abstract[3]} obstruction lines against {reference[3]} (not compared)")
    for line in differences[:20]:
        print(f"abstract: {line}")
    print(f"FIGURE abstract_differences {len(differences)}")
    if differences:
        print(f"abstract: FAIL, {arguments.abstract} differs from {arguments.reference} outside the obstructions")
        sys.exit(1)
    print(f"abstract: PASS, outline, class, site and all pins equal {arguments.reference}")


if __name__ == "__main__":
    main()
