#!/usr/bin/env python3
"""Register banks with their enable duty on the workload, setup slack and input port paths."""
import argparse
import collections
import csv
import os
import re
import sys

# Ports held constant in the functional mode by the constraints
STATIC_PORTS = {"test_mode", "test_se"}
WIDTH_CLASSES = [(1, 1, "1"), (2, 3, "2-3"), (4, 7, "4-7"), (8, 15, "8-15"), (16, 31, "16-31"), (32, None, "32+")]
DUTY_CLASSES = [(0.0, 0.05, "below 5%"), (0.05, 0.10, "5 to 10%"), (0.10, 0.25, "10 to 25%"),
                (0.25, 0.50, "25 to 50%"), (0.50, 0.75, "50 to 75%"), (0.75, None, "75% and up")]
HANDOFF_HEADER = ["module", "bank", "width", "enable_net", "duty", "setup_slack_ss_ps", "enable_from_input_port"]


def fail(message):
    sys.exit(f"bank_table: {message}")


def read_csv(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    csv.field_size_limit(1 << 30)
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    if not rows:
        fail(f"no rows in {path}")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def width_class(width):
    for low, high, name in WIDTH_CLASSES:
        if width >= low and (high is None or width <= high):
            return name
    fail(f"width {width} in no class")


def duty_class(duty):
    for low, high, name in DUTY_CLASSES:
        if duty >= low and (high is None or duty < high):
            return name
    fail(f"duty {duty} in no class")


def write(path, header, rows):
    with open(path + ".partial", "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)
    os.replace(path + ".partial", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the census output folder")
    parser.add_argument("--banks", required=True, help="folder of the bank analysis")
    parser.add_argument("--counts", required=True, help="log of the gate-level enable run")
    args = parser.parse_args()

    registers = read_csv(os.path.join(args.banks, "bank_registers.csv"),
                         ["register_id", "instance", "module", "bank", "bank_id", "clock_net"])
    banks = read_csv(os.path.join(args.banks, "bank_enables.csv"),
                     ["bank_id", "module", "bank", "width", "enable_net", "enable_nets", "enable_drivers", "copies",
                      "input_ports", "toggles", "enable_method", "enable_by_driver"])
    timing = read_csv(os.path.join(args.folder, "registers.csv"), ["instance", "clocks", "d_slack_ss_ps"])
    cells = read_csv(os.path.join(args.folder, "cells.csv"), ["instance", "setup_slack_ss_ps"])
    slack_of = {row["instance"].replace("\\", ""): row["d_slack_ss_ps"] for row in timing}
    clocks_of = {row["instance"].replace("\\", ""): row["clocks"] for row in timing}
    cell_slack = {row["instance"].replace("\\", ""): row["setup_slack_ss_ps"] for row in cells}

    # Counts of the gate-level run, one line a register
    counts = {}
    line_pattern = re.compile(r"^CENSUS register (\d+) cycles=(\d+) enabled=(\d+) changes=(\d+) outside=(\d+) stray=(\d+)$")
    if not os.path.isfile(args.counts):
        fail(f"no file {args.counts}")
    with open(args.counts) as log:
        for line in log:
            if not line.startswith("CENSUS register"):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed count line: {line.strip()}")
            values = [int(value) for value in match.groups()]
            counts[values[0]] = dict(zip(("cycles", "enabled", "changes", "outside", "stray"), values[1:]))
    missing = [row["register_id"] for row in registers if int(row["register_id"]) not in counts]
    if missing:
        fail(f"{len(missing)} registers have no count line, such as {missing[0]}")
    stray = [row["instance"] for row in registers if counts[int(row["register_id"])]["stray"]]
    if stray:
        fail(f"{len(stray)} registers changed after an edge without new data, such as {stray[0]}: the mux analysis "
             "or the sampling is wrong")

    members = collections.defaultdict(list)
    for row in registers:
        members[row["bank_id"]].append(row)

    full_rows = []
    handoff_rows = []
    classes = collections.defaultdict(lambda: [0, 0])
    for bank in banks:
        rows = members.get(bank["bank_id"])
        if not rows or len(rows) != int(bank["width"]):
            fail(f"bank {bank['bank_id']}: {len(rows or [])} registers listed against width {bank['width']}")
        cycles = sum(counts[int(row["register_id"])]["cycles"] for row in rows)
        enabled = sum(counts[int(row["register_id"])]["enabled"] for row in rows)
        changes = sum(counts[int(row["register_id"])]["changes"] for row in rows)
        outside = sum(counts[int(row["register_id"])]["outside"] for row in rows)
        if cycles == 0:
            fail(f"bank {bank['module']}.{bank['bank']}: its clock never rose")
        duties = {counts[int(row["register_id"])]["enabled"] / counts[int(row["register_id"])]["cycles"]
                  for row in rows if counts[int(row["register_id"])]["cycles"]}
        duty = enabled / cycles
        slacks = []
        for row in rows:
            if row["instance"] not in slack_of:
                fail(f"{row['instance']} is not in registers.csv")
            if slack_of[row["instance"]] != "":
                slacks.append(number(slack_of[row["instance"]], "registers.csv"))
        slack = "%.1f" % min(slacks) if slacks else ""
        enable_slacks = [number(cell_slack[driver], "cells.csv") for driver in bank["enable_drivers"].split()
                         if cell_slack.get(driver, "") != ""]
        domains = sorted({clocks_of.get(row["instance"], "") or "-" for row in rows})
        ports = [port for port in bank["input_ports"].split() if port not in STATIC_PORTS]
        from_port = "yes" if ports else "no"
        full_rows.append([bank["module"], bank["bank"], bank["width"], bank["enable_net"], "%.4f" % duty,
                          slack, from_port, " ".join(ports), " ".join(domains), bank["copies"],
                          "%.1f" % min(enable_slacks) if enable_slacks else "", cycles // len(rows),
                          "%.4f" % (changes / cycles), outside, bank["toggles"],
                          "%.4f" % (max(duties) - min(duties)) if duties else "", bank["enable_method"],
                          bank["enable_by_driver"]])
        handoff_rows.append([bank["module"], bank["bank"], bank["width"], bank["enable_net"], "%.4f" % duty, slack,
                             from_port])
        key = (width_class(int(bank["width"])), duty_class(duty))
        classes[key][0] += 1
        classes[key][1] += int(bank["width"])

    write(os.path.join(args.folder, "register_banks_full.csv"),
          HANDOFF_HEADER + ["input_ports", "clocks", "enable_copies", "enable_slack_ss_ps", "cycles",
                            "change_duty", "changes_outside_enable", "toggling_registers", "duty_spread",
                            "enable_method", "enable_by_driver"], full_rows)
    class_rows = []
    for width_low, width_high, width_name in WIDTH_CLASSES:
        for duty_low, duty_high, duty_name in DUTY_CLASSES:
            banks_in, registers_in = classes.get((width_name, duty_name), (0, 0))
            class_rows.append([width_name, duty_name, banks_in, registers_in])
    write(os.path.join(args.folder, "register_bank_classes.csv"), ["width", "duty", "banks", "registers"], class_rows)
    # The hand-off table goes last, so that it appears only when the rest is made.
    write(os.path.join(args.folder, "register_banks.csv"), HANDOFF_HEADER, handoff_rows)
    print("bank_table: %d banks, %d registers, %d banks with an enable from an input port, %d registers changed "
          "outside their bank's enable" % (len(full_rows), len(registers), sum(1 for row in handoff_rows if row[6] == "yes"),
                                          sum(1 for row in registers if counts[int(row["register_id"])]["outside"])))


if __name__ == "__main__":
    main()
