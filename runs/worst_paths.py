#!/usr/bin/env python3
"""Five worst setup and hold paths of each mode from a sign-off run's timing reports.

Usage: worst_paths.py SIGNOFF_RUN_DIR
Writes an RST list-table to standard output.
"""

import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack", re.S | re.M)


def paths(report):
    text = report.read_text()
    found = [(float(slack), start, end) for start, end, slack in PATH.findall(text)]
    if "Startpoint" in text and not found:
        raise SystemExit(f"no path read from {report}")
    return found


def main():
    run = pathlib.Path(sys.argv[1])
    rows = []
    for mode in ("func", "bypass", "shift"):
        for check in ("setup", "hold"):
            found = []
            for corner in ("SS", "TT", "FF"):
                report = run / "timing" / mode / corner / f"{check}.rpt"
                if not report.exists():
                    raise SystemExit(f"missing {report}")
                found += [(slack, start, end, corner) for slack, start, end in paths(report)]
            if not found:
                raise SystemExit(f"no {check} path in mode {mode}")
            for slack, start, end, corner in sorted(found)[:5]:
                rows.append((mode, check, start, end, corner, slack))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - mode\n     - check\n     - start\n     - end\n     - corner\n     - slack (ps)")
    for mode, check, start, end, corner, slack in rows:
        print(f"   * - {mode}\n     - {check}\n     - ``{start}``\n     - ``{end}``\n     - {corner}\n     - {slack * 1000:+.1f}")


main()
