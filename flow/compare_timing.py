#!/usr/bin/env python3
"""Flow timing against sign-off's, by level, mode and corner."""

import json
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MAX_CHECKS = ("setup", "output_setup", "recovery")
MIN_CHECKS = ("hold", "output_hold", "removal")


def signoff_slacks(report, unread):
    """Worst slack of sign-off's items by side, mode and corner."""
    slacks = {}
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        # Items that judge a pending row carry no slack
        if parts[0] == "pending":
            continue
        if len(parts) != 3:
            unread.append(item["name"])
            continue
        check, mode, corner = parts
        side = "max" if check in MAX_CHECKS else "min" if check in MIN_CHECKS else None
        if side is None:
            continue
        value = float(item["text"].split()[0])
        key = (side, mode, corner)
        slacks[key] = min(value, slacks.get(key, value))
    return slacks


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build")
    if not build.is_dir():
        print(f"flow timing: no build folder {build}")
        return 1
    lines = ["Flow timing against sign-off's on the same final databases (ns)",
             f"{'level':11s} {'mode':6s} {'corner':6s} {'side':6s} {'flow':>8s} {'sign-off':>9s} {'diff':>7s}"]
    missing = []
    over = 0
    # Build folders of the levels, the top's by default its own
    levels = sys.argv[2:] if len(sys.argv) > 2 else ["dcmp_slice", "dcmp_top"]
    for level in levels:
        report_file = build / "signoff" / level / "report.json"
        if not report_file.is_file():
            missing.append(str(report_file))
            continue
        unread = []
        slacks = signoff_slacks(json.loads(report_file.read_text()), unread)
        missing.extend(f"{level} sign-off item {name} not read" for name in unread)
        for mode in ("func", "shift", "bist"):
            for corner, name in CORNERS.items():
                flow_file = build / level / "reports" / f"7_timing_{mode}_{corner}.txt"
                if not flow_file.is_file():
                    missing.append(str(flow_file))
                    continue
                fields = flow_file.read_text().split()
                flow = {"max": float(fields[fields.index("setup") + 1]),
                        "min": float(fields[fields.index("hold") + 1])}
                for side, label in (("max", "setup"), ("min", "hold")):
                    if (side, mode, name) not in slacks:
                        missing.append(f"{level} sign-off {label} {mode} {name}")
                        continue
                    theirs = slacks[(side, mode, name)]
                    diff = flow[side] - theirs
                    mark = "  over 20 ps" if abs(diff) > 0.020 else ""
                    over += bool(mark)
                    lines.append(f"{level:11s} {mode:6s} {corner:6s} {label:6s} {flow[side]:8.3f} {theirs:9.3f} {diff:+7.3f}{mark}")
    for name in missing:
        lines.append(f"missing: {name}")
    lines.append(f"{over} differences over 20 ps")
    text = "\n".join(lines)
    print(text)
    (build / "flow_timing.txt").write_text(text + "\n")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
