#!/usr/bin/env python3
"""Digests of a released layout, and their check against a run record.

A DEF is taken byte for byte. A GDS stores the time at which it was written
in its library and structure headers, so its digest is taken with those
dates set to zero; everything else counts. For the pins of a LEF abstract
only its PIN blocks count, so that the obstructions may change.
"""
import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

# GDSII records whose 12 two-byte words are dates
DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def def_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def gds_digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    dated = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"release_digest: {path} has a malformed record at byte {position}")
        if record in DATED_RECORDS:
            if length != 28:
                sys.exit(f"release_digest: {path} has a date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        if record == 0x04:  # ENDLIB
            break
        position += length
    if dated == 0:
        sys.exit(f"release_digest: {path} has no library header")
    return hashlib.sha256(data).hexdigest()


def pins_digest(path):
    blocks = []
    keep = False
    for line in Path(path).read_text().splitlines(keepends=True):
        if line.startswith("  PIN "):
            keep = True
        if keep:
            blocks.append(line)
        if keep and line.startswith("  END "):
            keep = False
    if not blocks:
        sys.exit(f"release_digest: {path} has no PIN block")
    return hashlib.sha256("".join(blocks).encode()).hexdigest()


DIGESTS = {"def": def_digest, "gds": gds_digest, "pins": pins_digest}

# Lines of the run record's digest table: "    SHA256  KIND  FILE"
RECORD_LINE = re.compile(r"^\s+([0-9a-f]{64})\s+(def|gds|pins)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", help="run record whose digest table the files must match")
    parser.add_argument("--sha256", help="digest that the one file given must have, in place of a record's table")
    parser.add_argument("--cited-in", help="run record that must give the --sha256 digest")
    parser.add_argument("files", nargs="+", help="KIND=PATH, with KIND def, gds or pins (a LEF)")
    args = parser.parse_args()

    if args.sha256:
        if args.record or len(args.files) != 1:
            sys.exit("release_digest: --sha256 takes one file and no --record")
        if not re.fullmatch(r"[0-9a-f]{64}", args.sha256):
            sys.exit(f"release_digest: '{args.sha256}' is not a SHA-256")
        if args.cited_in and args.sha256 not in Path(args.cited_in).read_text():
            sys.exit(f"release_digest: {args.cited_in} does not give {args.sha256}")
        kind, _, path = args.files[0].partition("=")
        if kind not in DIGESTS or not path:
            sys.exit(f"release_digest: '{args.files[0]}' is not def=PATH, gds=PATH or pins=PATH")
        if not Path(path).is_file():
            sys.exit(f"release_digest: {path} is missing")
        digest = DIGESTS[kind](path)
        source = f" that {args.cited_in} gives" if args.cited_in else ""
        if digest != args.sha256:
            sys.exit(f"release_digest: {path} differs from the digest{source}: {digest}, wanted {args.sha256}")
        print(f"release_digest: {path} has the digest{source}, {digest}")
        return

    expected = {}
    if args.record:
        for line in Path(args.record).read_text().splitlines():
            match = RECORD_LINE.match(line)
            if match:
                expected[match.group(2)] = (match.group(1), match.group(3))
        if not expected:
            sys.exit(f"release_digest: {args.record} has no digest table")

    failed = 0
    for item in args.files:
        kind, _, path = item.partition("=")
        if kind not in DIGESTS or not path:
            sys.exit(f"release_digest: '{item}' is not def=PATH, gds=PATH or pins=PATH")
        if not Path(path).is_file():
            sys.exit(f"release_digest: {path} is missing")
        digest = DIGESTS[kind](path)
        if not args.record:
            print(f"    {digest}  {kind}  {Path(path).name}")
            continue
        if kind not in expected:
            sys.exit(f"release_digest: {args.record} gives no {kind} digest")
        wanted, name = expected[kind]
        if digest == wanted:
            print(f"release_digest: {path} matches the record's {name}")
        else:
            print(f"release_digest: {path} differs from the record's {name}: {digest}, recorded {wanted}")
            failed += 1
    if failed:
        sys.exit(f"release_digest: {failed} files differ from {args.record}")


if __name__ == "__main__":
    main()
