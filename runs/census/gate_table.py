#!/usr/bin/env python3
"""Clock gate cells with the edges they pass on the workload and the registers behind them."""
import argparse
import collections
import csv
import os
import re
import sys

from bank_table import DUTY_CLASSES



def fail(message):
    sys.exit(f"gate_table: {message}")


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


def plain(name):
    return name.replace("\\", "")


def write(path, header, rows):
    with open(path + ".partial", "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)
    os.replace(path + ".partial", path)


def duty_class(duty):
    for low, high, name in DUTY_CLASSES:
        if duty >= low and (high is None or duty < high):
            return name
    fail(f"duty {duty} in no class")


# Module and name stem of a register, as the bank analysis splits them
def split_name(register):
    name = register.split("$")[0]
    depth = 0
    cut = -1
    for index, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index
    module = name[:cut] if cut >= 0 else ""
    stem = re.sub(r"\[\d+\]$", "", name[cut + 1:])
    return module, stem


def read_counts(path, pattern, where, fields):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    counts = {}
    with open(path) as log:
        for line in log:
            if not line.startswith(where):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed count line in {path}: {line.strip()}")
            key, *values = match.groups()
            if key in counts:
                fail(f"{path}: two count lines for {key}")
            counts[key] = dict(zip(fields, (int(value) for value in values)))
    if not counts:
        fail(f"no '{where}' lines in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the census output folder")
    parser.add_argument("--gates", required=True, help="clock gate cells of the bank analysis")
    parser.add_argument("--counts", required=True, help="log of the gate-level enable run")
    parser.add_argument("--rtl-counts", required=True, help="log of the RTL census run")
    args = parser.parse_args()

    gates = read_csv(args.gates, ["gate_id", "instance", "cell", "kind", "clock_net", "enable_net"])
    registers = read_csv(os.path.join(args.folder, "registers.csv"), ["instance", "clocks", "clock_gate"])
    counts = read_counts(args.counts, re.compile(r"^CENSUS clock_gate (\d+) edges=(\d+) enabled=(\d+) "
                                                 r"test_enabled=(\d+) passed=(\d+) pulses=(\d+) "
                                                 r"startup_edges=(\d+) startup_passed=(\d+)$"),
                         "CENSUS clock_gate ", ("edges", "enabled", "test_enabled", "passed", "pulses",
                                                "startup_edges", "startup_passed"))
    rtl = read_counts(args.rtl_counts, re.compile(r"^CENSUS gate matapedia_frc_tb\.dut\.(\S+)\.u_census edges=(\d+) "
                                                  r"enabled=(\d+) test_enabled=(\d+) passed=(\d+)$"),
                      "CENSUS gate ", ("edges", "enabled", "test_enabled", "passed"))

    behind = collections.defaultdict(list)
    for row in registers:
        if row["clock_gate"] != "-":
            behind[plain(row["clock_gate"])].append(row)

    # Every gate cell, with the RTL run's counts for the RTL's own gates
    all_rows = []
    inferred = []
    for gate in gates:
        name = gate["instance"]
        if gate["gate_id"] not in counts:
            fail(f"no count line for clock gate {gate['gate_id']} ({name})")
        values = counts[gate["gate_id"]]
        if values["edges"] == 0:
            fail(f"clock gate {name}: its clock never rose")
        if values["pulses"]:
            fail(f"clock gate {name}: {values['pulses']} edges passed while its clock was low")
        members = behind.get(name, [])
        clocks = sorted({clock for row in members for clock in row["clocks"].split()})
        rtl_values = {}
        if gate["kind"] == "instantiated":
            scope = re.sub(r"\.u_cell$", "", name)
            if scope not in rtl:
                fail(f"clock gate {name}: no count in the RTL run")
            rtl_values = rtl[scope]
            # The RTL run counts edges with the enable known to be on and every rise of the gated
            # clock, unknown ones included, so a two-state count must lie between them.
            if rtl_values["edges"] != values["edges"] or \
                    not rtl_values["enabled"] <= values["passed"] <= rtl_values["passed"]:
                fail(f"clock gate {name}: {values['passed']} of {values['edges']} edges passed, the RTL run has "
                     f"{rtl_values['enabled']} enabled and {rtl_values['passed']} passed of {rtl_values['edges']}")
        elif gate["kind"] != "inferred":
            fail(f"clock gate {name}: unknown kind {gate['kind']}")
        duty = values["passed"] / values["edges"]
        all_rows.append([name, gate["kind"], gate["cell"], " ".join(clocks), len(members), values["edges"],
                         values["enabled"], values["test_enabled"], values["passed"], "%.2f" % (100.0 * duty),
                         values["startup_edges"], values["startup_passed"], rtl_values.get("edges", ""),
                         rtl_values.get("enabled", ""), rtl_values.get("passed", "")])
        if gate["kind"] == "inferred":
            if not members:
                fail(f"inferred clock gate {name} has no register behind it in registers.csv")
            inferred.append((gate, values, members, clocks, duty))
    missing = sorted(set(behind) - {gate["instance"] for gate in gates})
    if missing:
        fail(f"registers.csv names {len(missing)} clock gates that the netlist lacks, such as {missing[0]}")
    if not inferred:
        fail("no inferred clock gate")
    write(os.path.join(args.folder, "clock_gate_counts.csv"),
          ["gate", "kind", "cell", "clocks", "registers_behind", "clock_edges", "enable_on", "test_enable_on",
           "edges_passed", "duty_pct", "startup_edges", "startup_passed", "rtl_clock_edges", "rtl_enable_on",
           "rtl_edges_passed"], all_rows)

    # Inferred gates, and registers and gates by duty class
    rows = []
    classes = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate, values, members, clocks, duty in inferred:
        modules = sorted({split_name(plain(row["instance"]))[0] for row in members})
        stems = sorted({split_name(plain(row["instance"]))[1] for row in members})
        name = duty_class(duty)
        rows.append([gate["instance"], " ".join(modules), " ".join(stems), len(members), " ".join(clocks),
                     gate["cell"], values["edges"], values["passed"], "%.4f" % duty, name, values["startup_edges"],
                     values["startup_passed"], values["enabled"], values["test_enabled"], gate["enable_net"]])
        classes[name][0] += 1
        classes[name][1] += len(members)
        classes[name][2] += duty * len(members)
    class_rows = []
    for low, high, name in DUTY_CLASSES:
        gates_in, registers_in, weighted = classes.get(name, (0, 0, 0.0))
        class_rows.append([name, gates_in, registers_in, "%.4f" % (weighted / registers_in) if registers_in else ""])
    gates_in = sum(value[0] for value in classes.values())
    registers_in = sum(value[1] for value in classes.values())
    class_rows.append(["all", gates_in, registers_in,
                       "%.4f" % (sum(value[2] for value in classes.values()) / registers_in)])
    write(os.path.join(args.folder, "register_clock_gate_classes.csv"),
          ["duty", "gates", "registers", "mean_duty_by_registers"], class_rows)
    # The gate table goes last, so that it appears only when the rest is made.
    write(os.path.join(args.folder, "register_clock_gates.csv"),
          ["gate", "module", "register_names", "registers_behind", "clock", "cell", "clock_edges", "edges_passed",
           "duty", "duty_class", "startup_edges", "startup_passed", "enable_on", "test_enable_on", "enable_net"], rows)
    print("gate_table: %d clock gate cells, %d inferred with %d registers behind them" % (
        len(all_rows), len(rows), registers_in))


if __name__ == "__main__":
    main()
