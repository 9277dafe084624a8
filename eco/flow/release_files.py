#!/usr/bin/env python3
"""Checksums of a release's built files, written once and checked on a rebuild."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records that carry the time of writing: BGNLIB and BGNSTR
GDS_DATED = (0x0102, 0x0502)


def gds_digest(path):
    """SHA-256 of a GDS stream with the write times of its library and cells set to zero"""
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    dates = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"release files: {path} has a broken record at byte {position}")
        record = data[position:position + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
            dates += 1
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    if not dates:
        sys.exit(f"release files: {path} has no library header")
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="LIST", help="write the checksums of the files named after it")
    action.add_argument("--check", metavar="LIST", help="check the built files against a written list")
    parser.add_argument("--build", default="build", help="build folder that the list's build/ stands for")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if arguments.write:
        lines = []
        for name in arguments.files:
            path = Path(name)
            if not path.is_file():
                sys.exit(f"release files: {name} is missing")
            lines.append(f"{file_digest(path)}  {name}")
            print(f"release files: {name} recorded")
        Path(arguments.write).write_text("".join(f"{line}\n" for line in lines))
        return 0

    failed = 0
    entries = [line.split() for line in Path(arguments.check).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    for entry in entries:
        if len(entry) != 2:
            sys.exit(f"release files: cannot read the line '{' '.join(entry)}' of {arguments.check}")
        recorded, name = entry
        path = Path(arguments.build) / name[len("build/"):] if name.startswith("build/") else Path(name)
        if not path.is_file():
            print(f"release files: {name} is missing")
            failed += 1
        elif file_digest(path) != recorded:
            print(f"release files: {name} differs from the release")
            failed += 1
        else:
            print(f"release files: {name} is the release's")
    print(f"release files: {len(entries) - failed} of {len(entries)} files are the release's")
    return 1 if failed or not entries else 0


if __name__ == "__main__":
    sys.exit(main())
