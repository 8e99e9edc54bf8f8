#!/usr/bin/env python3
"""Short excerpts of a sign-off run: verdicts, the worst paths of a level, electrical and drc items."""

import argparse
import json
import pathlib
import re
import sys


def verdict(report):
    checks = report["checks"]
    passed = sorted(name for name, check in checks.items() if check["status"] == "pass")
    other = sorted(f"{name} {check['status']}" for name, check in checks.items() if check["status"] != "pass")
    line = f"{report['verdict']} {report['name']}: {len(passed)} passed"
    return line + (f"; {', '.join(other)}" if other else "")


def worst_paths(path, count):
    """Startpoint, endpoint, group and slack of the worst paths of an OpenSTA report."""
    text = path.read_text()
    paths = []
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.M):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else ""))
    if not paths:
        sys.exit(f"signoff_excerpts: no path in {path}")
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="folder of the level's sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    print(verdict(report))
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        for kind in ("setup", "hold"):
            print(f"\n{kind}, {args.mode}, {corner}: the {args.paths} worst paths (slack ns, start, end, group)")
            for slack, start, end, group in worst_paths(args.signoff / "timing" / args.mode / corner / f"{kind}.rpt",
                                                        args.paths):
                print(f"  {slack:8.3f}  {start}  ->  {end}  ({group})")
    for name in ("electrical", "drc"):
        check = report["checks"][name]
        print(f"\n{name}: {check['status']}")
        for item in check["items"]:
            print(f"  {item['status']:5} {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            print(f"  note: {note}")


if __name__ == "__main__":
    main()
