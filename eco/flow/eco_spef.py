#!/usr/bin/env python3
"""Copy of an extracted SPEF without the nets that an ECO changes."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SPEF written by the flow")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("nets", nargs="*", help="nets to leave out")
    arguments = parser.parse_args()

    dropped_names = set(arguments.nets)
    names = {}
    kept = 0
    dropped = 0
    skipping = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        in_map = False
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and fields and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                in_map = False
            if fields and fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"eco_spef: {arguments.source}: unexpected net line: {line.strip()}")
                name = names.get(fields[1], fields[1].replace("\\", ""))
                skipping = name in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if fields and fields[0] == "*END":
                skipping = False
    print(f"eco_spef: {kept} nets kept, {dropped} of {len(dropped_names)} changed nets left out")


if __name__ == "__main__":
    main()
