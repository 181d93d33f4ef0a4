#!/usr/bin/env python3
"""Start check of the peak floor ECO.

The ECO starts only from the released 1.0 database. The sign-off report of that database must
have passed, must have read the DEF that the start database wrote, and must give every figure of
the 1.0 record exactly, at the record's precision.
"""

import argparse
import csv
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"eco start: no sign-off report of the start database ({error})")

    failures = []
    if report.get("name") != args.name:
        failures.append(f"the report is of {report.get('name')}, not {args.name}")
    if report.get("verdict") != "PASS":
        failures.append(f"the start's sign-off verdict is {report.get('verdict')}")

    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if report.get("inputs", {}).get(args.def_file) != digest:
        failures.append(f"the report did not read the present {args.def_file}")

    figures = report.get("figures", {})
    compared = 0
    with open(args.record) as handle:
        for row in csv.DictReader(handle):
            if row["name"] != args.name:
                continue
            compared += 1
            figure = row["figure"]
            if figure not in figures:
                failures.append(f"{figure}: not in the report")
                continue
            # The record keeps six significant digits.
            measured = float(f"{float(figures[figure]):.6g}")
            if measured != float(row["value"]):
                failures.append(f"{figure}: {figures[figure]} against {row['value']} in the record")
    if compared == 0:
        failures.append(f"the record has no figure of {args.name}")

    for failure in failures:
        print(f"eco start: {failure}")
    if failures:
        sys.exit("eco start: FAIL, the start database is not the released 1.0 database")
    print(f"eco start: PASS, {compared} figures equal the 1.0 record")


if __name__ == "__main__":
    main()
