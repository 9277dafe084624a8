#!/usr/bin/env python3
"""Nets whose routed wires differ between two DEF files, besides those listed."""

import argparse
import sys


def routes(path):
    nets = {}
    section = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not section:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = []
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                nets[current] = " ".join(part for part in text if not part.startswith("+ USE"))
                current = None
    if not section:
        sys.exit(f"eco_moved: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("end", help="DEF of the ECO database")
    parser.add_argument("changed", help="file with the changed nets, one a line")
    parser.add_argument("out", help="file to write the other moved nets to")
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    start = routes(arguments.start)
    end = routes(arguments.end)
    moved = sorted(name for name, route in end.items()
                   if name not in changed and name in start and start[name] != route)
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in moved))
    print(f"eco_moved: {len(start)} nets before, {len(end)} after, {len(changed)} changed, "
          f"{len(moved)} others moved by the router: {' '.join(moved)}")


if __name__ == "__main__":
    main()
