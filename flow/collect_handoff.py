#!/usr/bin/env python3
"""Hand-off collection and check"""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

LEVELS = ("dcmp_slice", "dcmp_top")
VIEW_CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Sections that the grid analysis must hold
GRID_SECTIONS = {
    "peak workload and its power": r"^Peak workload: \S+, [0-9.]+ mW",
    "drop per rail and level": r"^VDD\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+",
    "drop of VSS": r"^VSS\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+",
    "current density of straps": r"^strap\s+\S+",
    "current density of vias": r"^via\s+\S+",
    "current density of taps": r"^tap\s+\S+",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_hash(report, suffix):
    """The hash that a sign-off report gives for the input whose path ends in suffix."""
    for name, digest in report.get("inputs", {}).items():
        if name.endswith("/" + suffix) or name == suffix:
            return digest
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-source", default="dcmp_top",
                        help="build folder and sign-off run of the top's final database, such as an ECO's")
    arguments = parser.parse_args()
    source_of = {"dcmp_slice": "dcmp_slice", "dcmp_top": arguments.top_source}
    build = Path(arguments.build)
    handoff = Path(arguments.handoff)

    # Databases and the sign-off runs that judged them
    databases = {}
    reports = {}
    for level in LEVELS:
        database = build / source_of[level] / "7_final.odb"
        if not database.is_file():
            fail(f"{level}: no database {database}")
            continue
        databases[level] = database
        report_file = build / "signoff" / source_of[level] / "report.json"
        if not report_file.is_file():
            fail(f"{level}: no sign-off report {report_file} (make signoff)")
            continue
        reports[level] = json.loads(report_file.read_text())
        print(f"handoff: {level} sign-off verdict {reports[level].get('verdict')}")
        if signed_hash(reports[level], f"{source_of[level]}/7_final.odb") != sha256(database):
            fail(f"{level}: sign-off judged another database than {database}")
    if len(databases) < len(LEVELS):
        return finish(handoff, [])

    # Entries: hand-off path, description, source to copy or None, and the
    # hash that sign-off recorded for it, if any
    entries = []
    for level in LEVELS:
        level_build = build / source_of[level]
        entries.append((f"{level}/{level}.gds", "layout, streamed from the final database",
                        level_build / "7_final.gds", signed_hash(reports.get(level, {}), f"{source_of[level]}/7_final.gds")))
        views = [(f"{level}.lef", "abstract")] + \
                [(f"{level}_{corner}.lib", f"timing view at {corner}") for corner in VIEW_CORNERS]
        for name, what in views:
            # The top was signed off with the slice's views
            signed = signed_hash(reports.get("dcmp_top", {}), f"{level}/views/{name}") if level == "dcmp_slice" else None
            entries.append((f"{level}/{name}", what, level_build / "views" / name, signed))
        entries.append((f"{level}/{level}.v", "netlist without supply pins", None, None))
        entries.append((f"{level}/{level}.pg.v", "netlist with supply pins, every cell", None, None))
        for corner in arguments.corners:
            entries.append((f"{level}/{level}_{corner}.spef", f"parasitics at {corner}", None, None))
            for mode in arguments.modes:
                entries.append((f"{level}/{level}.{mode}.{corner}.sdc",
                                f"stand-alone constraints, {mode} mode at {corner}", None, None))
        for mode in arguments.modes:
            for corner, folder in SIGNOFF_CORNERS.items():
                source = build / "signoff" / source_of[level] / "timing" / mode / folder
                for kind in ("setup", "hold"):
                    entries.append((f"{level}/timing/{mode}/{folder}/{kind}.rpt",
                                    f"sign-off's worst {kind} paths, {mode} mode at {corner}", source / f"{kind}.rpt", None))
    for mode in arguments.modes:
        for corner in ("slow", "fast"):
            for kind in ("setup", "hold", "summary"):
                entries.append((f"flat_timing/{mode}_{corner}.{kind}.txt",
                                f"flat timing of the block, {mode} mode at {corner}, {kind}",
                                build / "flat_timing" / f"{mode}_{corner}.{kind}.txt", None))
    entries.append(("flat_timing/summary.txt", "flat timing of the block, every mode and corner",
                    build / "flat_timing" / "summary.txt", None))
    entries.append(("grid_analysis.txt", "power grid analysis of both levels", build / "grid" / "report.txt", None))

    # Copy, leaving no earlier copy where the source is gone
    for path, what, source, signed in entries:
        if source is None:
            continue
        target = handoff / path
        if target.exists():
            target.unlink()
        if not source.is_file():
            fail(f"{path}: no {source}")
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)

    # Check every file against its database
    for path, what, source, signed in entries:
        target = handoff / path
        if not target.is_file():
            if source is None:
                fail(f"{path}: missing")
            continue
        if target.stat().st_size == 0:
            fail(f"{path}: empty")
        levels = [path.split("/")[0]] if path.split("/")[0] in LEVELS else list(LEVELS)
        for level in levels:
            if target.stat().st_mtime <= databases[level].stat().st_mtime:
                fail(f"{path}: older than {databases[level]}")
        if signed is not None and sha256(target) != signed:
            fail(f"{path}: differs from the file that sign-off judged")

    # Grid analysis sections
    grid = handoff / "grid_analysis.txt"
    if grid.is_file():
        text = grid.read_text()
        for what, pattern in GRID_SECTIONS.items():
            if not re.search(pattern, text, re.MULTILINE):
                fail(f"grid_analysis.txt: no {what}")

    # Timing summary from sign-off's figures
    lines = ["Sign-off timing of each level, worst slack in ns",
             f"{'level':12}{'mode':7}{'corner':18}{'setup':>9}{'hold':>9}"]
    for level in LEVELS:
        figures = reports.get(level, {}).get("figures", {})
        for mode in arguments.modes:
            for folder in SIGNOFF_CORNERS.values():
                setup = figures.get(f"setup_slack_{mode}_{folder}_ns")
                hold = figures.get(f"hold_slack_{mode}_{folder}_ns")
                if setup is None or hold is None:
                    fail(f"{level}: sign-off gives no slack for {mode} at {folder}")
                    continue
                lines.append(f"{level:12}{mode:7}{folder:18}{setup:9.3f}{hold:9.3f}")
    lines.append("")
    lines.append("Flat timing of the block, worst slack in ns")
    flat = handoff / "flat_timing" / "summary.txt"
    if flat.is_file():
        lines += flat.read_text().rstrip("\n").split("\n")
    summary = handoff / "timing_summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    entries.append(("timing_summary.txt", "worst setup and hold slack, sign-off and flat", summary, None))
    return finish(handoff, entries)


def finish(handoff, entries):
    # File list with sizes and hashes
    if entries and not failures:
        rows = []
        for path, what, source, signed in entries:
            target = handoff / path
            rows.append(f"{path}\t{target.stat().st_size}\t{sha256(target)}\t{what}")
        (handoff / "files.txt").write_text("\n".join(rows) + "\n")
        for row in rows:
            path, size, digest, what = row.split("\t")
            print(f"{path:52} {int(size):>11}  {what}")
        print(f"handoff: {len(rows)} files in {handoff}, listed with their hashes in {handoff / 'files.txt'}")
        return 0
    if (handoff / "files.txt").exists():
        (handoff / "files.txt").unlink()
    print(f"handoff: FAIL, {len(failures)} problem{'' if len(failures) == 1 else 's'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
