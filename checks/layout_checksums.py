#!/usr/bin/env python3
"""Compares a layout's DEF and GDS with the checksums recorded for a release, GDS dates aside."""
import argparse
import hashlib
import os
import re
import sys

KEYS = ("def", "gds", "gds-undated")

# GDS record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
LAST_KIND = 0x3B

# BGNLIB and BGNSTR carry the times of change and access, twelve two-byte fields after the
# record header. KLayout fills them with the time of writing, so they are zeroed before
# the GDS is hashed.
DATED_LENGTH = 4 + 12 * 2


class Unreadable(Exception):
    pass


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        while chunk := source.read(1 << 20):
            digest.update(chunk)
    return digest.hexdigest()


def gds_digests(path):
    with open(path, "rb") as source:
        data = bytearray(source.read())
    raw = hashlib.sha256(data).hexdigest()

    # Walk the records
    size = len(data)
    if size < 4 or data[2] != HEADER:
        raise Unreadable(f"{path} does not start with a GDS HEADER record")
    position = 0
    libraries = 0
    structures = 0
    structure_ends = 0
    while position < size:
        if size - position < 4:
            raise Unreadable(f"{path} is truncated at byte {position}, inside a record header")
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2:
            raise Unreadable(f"{path} has a record of length {length} at byte {position}")
        if kind > LAST_KIND:
            raise Unreadable(f"{path} has a record of unknown type {kind:#04x} at byte {position}")
        if position + length > size:
            raise Unreadable(f"{path} is truncated at byte {size}, inside a record of {length} bytes "
                             f"from byte {position}")
        if kind == BGNLIB or kind == BGNSTR:
            if length != DATED_LENGTH:
                raise Unreadable(f"{path} has a {'BGNLIB' if kind == BGNLIB else 'BGNSTR'} record of "
                                 f"{length} bytes at byte {position}, not {DATED_LENGTH}")
            data[position + 4:position + DATED_LENGTH] = bytes(DATED_LENGTH - 4)
            libraries += kind == BGNLIB
            structures += kind == BGNSTR
        elif kind == ENDSTR:
            structure_ends += 1
        elif kind == ENDLIB:
            position += length
            break
        position += length
    else:
        raise Unreadable(f"{path} ends at byte {size} without an ENDLIB record")

    # Writers may pad the stream with zeros after ENDLIB
    if any(data[position:]):
        raise Unreadable(f"{path} holds data after its ENDLIB record at byte {position}")
    if libraries != 1 or structures != structure_ends:
        raise Unreadable(f"{path} has {libraries} BGNLIB, {structures} BGNSTR and {structure_ends} ENDSTR records")
    return raw, hashlib.sha256(data).hexdigest(), structures


def read_record(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path} does not begin with a comment line")
    hashes = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in KEYS or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            raise Unreadable(f"{path} line {number} is not a checksum line: {line!r}")
        if fields[0] in hashes:
            raise Unreadable(f"{path} gives {fields[0]} twice")
        hashes[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in hashes]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)} checksum")
    return hashes


def main():
    parser = argparse.ArgumentParser(description="DEF and GDS checksums against a release record")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("record", metavar="RECORD")
    parser.add_argument("--write", metavar="BUILD",
                        help="write RECORD from DEF and GDS, naming BUILD in its comment line")
    arguments = parser.parse_args()

    try:
        measured = {"def": def_digest(arguments.def_file)}
        measured["gds"], measured["gds-undated"], structures = gds_digests(arguments.gds_file)
    except OSError as error:
        print(f"layout-checksums: FAIL, cannot read {error.filename}: {error.strerror}")
        sys.exit(2)
    except Unreadable as error:
        print(f"layout-checksums: FAIL, {error}")
        sys.exit(2)
    print(f"layout-checksums: {arguments.gds_file} holds {structures} {'structure' if structures == 1 else 'structures'}")

    # New record
    if arguments.write:
        with open(arguments.record, "w") as record:
            record.write(f"# Written by checks/layout_checksums.py from {os.path.basename(arguments.def_file)} and "
                         f"{os.path.basename(arguments.gds_file)} of {arguments.write}\n")
            for key in KEYS:
                record.write(f"{key} {measured[key]}\n")
        for key in KEYS:
            print(f"layout-checksums: {key:<11} {measured[key]}")
        print(f"layout-checksums: written to {arguments.record}")
        return

    # Comparison with the record
    try:
        recorded = read_record(arguments.record)
    except OSError as error:
        print(f"layout-checksums: FAIL, cannot read {error.filename}: {error.strerror}")
        sys.exit(2)
    except Unreadable as error:
        print(f"layout-checksums: FAIL, {error}")
        sys.exit(2)
    differing = []
    for key in KEYS:
        verdict = "equal" if measured[key] == recorded[key] else "differs"
        note = ", not judged" if key == "gds" else ""
        print(f"layout-checksums: {key:<11} {measured[key]} {verdict}{note} (record {recorded[key]})")
        if verdict == "differs" and key != "gds":
            differing.append(key)

    print(f"FIGURE layout_checksum_differences {len(differing)}")
    if differing:
        names = {"def": "the DEF", "gds-undated": "the GDS without dates"}
        print(f"layout-checksums: FAIL, {' and '.join(names[key] for key in differing)} of "
              f"{arguments.def_file} and {arguments.gds_file} differ from {arguments.record}")
        sys.exit(1)
    print(f"layout-checksums: PASS, the DEF and the GDS without dates equal {arguments.record}")


if __name__ == "__main__":
    main()
