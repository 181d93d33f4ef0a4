#!/usr/bin/env python3
"""Tables of the hold cells, power and threshold census from the census scripts' CSV files."""
import argparse
import collections
import csv
import math
import os
import re
import sys

MODES = ("func", "bypass", "shift")
MARGIN = 10.0
MEMORY = re.compile(r"^(fakeram|fakeregfile)")


def fail(message):
    sys.exit(f"census_report: {message}")


def read_csv(path, columns):
    if not os.path.isfile(path):
        fail(f"no file {path}")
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


def plain(name):
    return name.replace("\\", "")


def write_table(folder, name, header, rows):
    if not rows:
        fail(f"table {name} is empty")
    path = os.path.join(folder, name + ".csv")
    with open(path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(header)
        writer.writerows(rows)
    return path


def text_table(title, header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = [title]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(widths[i]) if i else value.ljust(widths[i]) for i, value in enumerate(row)))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the census scripts' output folder")
parser.add_argument("--census-log", required=True, help="log of the RTL census run")
parser.add_argument("--stages", required=True, help="folder of the hold cells of each stage database")
parser.add_argument("--liberty-dir", required=True, help="folder of the memories' Liberty views")
args = parser.parse_args()
folder = args.folder
report = []

# Cells
cells = read_csv(os.path.join(folder, "cells.csv"),
                 ["instance", "cell", "flavour", "base", "drive", "area_um2", "clock_network", "setup_slack_ss_ps"])
cell_of = {plain(row["instance"]): row for row in cells}
hold_pattern = re.compile(r"^hold\d+$")
hold_cells = {name: row for name, row in cell_of.items() if hold_pattern.match(name)}
if not hold_cells:
    fail("no hold cells (hold<N>) in cells.csv")

# Hold cells by type, and the cross-check: buffers and delay cells off the clock trees by name
by_type = collections.Counter(row["cell"] for row in hold_cells.values())
hold_area = sum(number(row["area_um2"], "cells.csv") for row in hold_cells.values())
rows = [[cell, count, "%.2f" % sum(number(r["area_um2"], "cells.csv") for r in hold_cells.values() if r["cell"] == cell)]
        for cell, count in by_type.most_common()]
write_table(folder, "hold_cell_types", ["cell", "count", "area_um2"], rows)
report.append(text_table("Hold cells by type", ["cell", "count", "area um2"], rows))

buffer_like = re.compile(r"^(BUF|HB)")
others = collections.Counter()
for name, row in cell_of.items():
    if buffer_like.match(row["base"]) and row["clock_network"] == "0" and name not in hold_cells:
        prefix = "synthesis" if name.startswith("_") else re.sub(r"(_?N)+$", "", re.sub(r"\d+", "N", name))
        others[(prefix, row["base"])] += 1
hold_types = {row["base"] for row in hold_cells.values()}
rows = [[prefix, base, count] for (prefix, base), count in sorted(others.items())]
write_table(folder, "buffers_not_hold", ["name", "base", "count"], rows)
report.append(text_table("Buffers and delay cells off the clock trees, not named hold<N>",
                         ["name", "cell", "count"], rows))

# Stage of the flow that added each hold cell: the first stage database that holds it
STAGES = ("3_place", "4_cts", "5_1_grt", "5_route", "6_final")
STAGE_NAMES = {"3_place": "placement", "4_cts": "clock tree", "5_1_grt": "global route", "5_route": "detailed route",
               "6_final": "final"}
stage_of = {}
for stage in STAGES:
    for row in read_csv(os.path.join(args.stages, stage + ".csv"), ["stage", "cell"]):
        stage_of.setdefault(row["cell"], STAGE_NAMES[stage])
missing = sorted(set(hold_cells) - set(stage_of))
if missing:
    fail(f"{len(missing)} hold cells are in no stage database, such as {missing[0]}")

# Registers and their functional clocks
registers = read_csv(os.path.join(folder, "registers.csv"), ["instance", "cell", "clocks", "clock_gate"])
register_clocks = {plain(row["instance"]): row["clocks"] for row in registers}

power_rows = read_csv(os.path.join(folder, "power_instances.csv"),
                      ["instance", "cell", "macro", "sequential", "clock_network", "internal_w", "switching_w",
                       "leakage_w", "total_w"])
power_of = {plain(row["instance"]): number(row["total_w"], "power_instances.csv") for row in power_rows}
total_power = sum(power_of.values())
if total_power <= 0:
    fail("total power is not positive")
memory_instances = {plain(row["instance"]) for row in power_rows if MEMORY.match(row["cell"])}

# Hold paths of the three modes
paths = []
for mode in MODES:
    paths += read_csv(os.path.join(folder, f"hold_paths_{mode}.csv"),
                      ["scene", "startpoint", "endpoint", "start_clock", "end_clock", "slack_ps",
                       "hold_delay_ps", "slack_without_ps", "cells", "hold_cells"])

worst = {}
scenes_failing = collections.defaultdict(set)
for row in paths:
    if row["startpoint"] == "-":
        continue
    without = number(row["slack_without_ps"], "hold paths")
    for cell in row["hold_cells"].split(";"):
        if cell not in hold_cells:
            fail(f"hold path names {cell}, which is no hold cell")
        if without < 0:
            scenes_failing[cell].add(row["scene"])
        if cell not in worst or without < worst[cell][0]:
            worst[cell] = (without, row)
unplaced = sorted(set(hold_cells) - set(worst))
if len(unplaced) == len(hold_cells):
    fail("no hold cell lies on a timed hold path")


def instance_of(pin):
    return plain(pin).rsplit("/", 1)[0] if "/" in pin else None


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    start_instance, end_instance = instance_of(start), instance_of(end)
    if start_instance is None:
        return "port input"
    if end_instance is None:
        return "port output"
    if start_instance in memory_instances or end_instance in memory_instances:
        return "SRAM pins"
    if "u_pll" in (start_instance, end_instance):
        return "PLL pins"
    start_clock = register_clocks.get(start_instance)
    end_clock = register_clocks.get(end_instance)
    if start_clock is None or end_clock is None:
        fail(f"hold path {start} -> {end}: no functional clock for its registers")
    if start_clock == end_clock:
        return "register to register, one functional clock"
    return "registers of different functional clocks"


classes = collections.defaultdict(list)
detail_rows = []
for cell in sorted(hold_cells, key=lambda name: int(name[4:])):
    if cell not in worst:
        detail_rows.append([cell, hold_cells[cell]["cell"], stage_of[cell], "", "", "", "", "", "", "",
                            "not on a timed hold path", ""])
        classes["not on a timed hold path"].append(cell)
        continue
    without, row = worst[cell]
    mode, corner = row["scene"].split("_")
    kind = path_class(row)
    classes[kind].append(cell)
    failing = sorted(scenes_failing[cell])
    detail_rows.append([cell, hold_cells[cell]["cell"], stage_of[cell], mode, corner, plain(row["startpoint"]),
                        plain(row["endpoint"]),
                        row["slack_ps"], row["hold_delay_ps"], "%.2f" % without, kind, " ".join(failing)])
write_table(folder, "hold_cells", ["cell", "type", "stage", "mode", "corner", "startpoint", "endpoint", "slack_ps",
                                   "hold_delay_ps", "slack_without_ps", "class", "failing_without"], detail_rows)

# Scene that needed each cell, and whether the other corner also fails without it
# bypass and shift time the same test clock, so their checks often tie; scenes within 0.1 ps of
# a cell's worst are all named.
SCENES = [f"{mode}_{corner}" for mode in MODES for corner in ("ff", "ss")]
scene_worst = collections.defaultdict(dict)
for row in paths:
    if row["startpoint"] == "-":
        continue
    without = number(row["slack_without_ps"], "hold paths")
    for cell in row["hold_cells"].split(";"):
        known = scene_worst[cell].get(row["scene"])
        if known is None or without < known:
            scene_worst[cell][row["scene"]] = without
needed = collections.Counter()
for cell, (without, row) in worst.items():
    tied = [scene for scene in SCENES if scene in scene_worst[cell] and scene_worst[cell][scene] <= without + 0.1]
    needed["/".join(tied)] += 1
rows = [[scenes, count] for scenes, count in sorted(needed.items(), key=lambda item: -item[1])]
write_table(folder, "hold_cells_by_worst_scene", ["worst_scenes", "cells"], rows)
report.append(text_table("Hold cells by the scene of their worst check (slack without the path's hold cells)",
                         ["worst scenes", "cells"], rows))
rows = []
for scene in SCENES:
    failing = sum(1 for cell in worst if scene in scenes_failing[cell])
    timed = sum(1 for cell in worst if scene in scene_worst[cell])
    rows.append([scene, timed, failing])
write_table(folder, "hold_cells_by_scene", ["scene", "cells_on_a_timed_path", "cells_failing_without"], rows)
report.append(text_table("Hold cells on a timed hold path of each scene, and those whose check fails there without them",
                         ["scene", "on a path", "fails without"], rows))


rows = []
for kind, members in sorted(classes.items(), key=lambda item: -len(item[1])):
    area = sum(number(hold_cells[cell]["area_um2"], "cells.csv") for cell in members)
    power = sum(power_of.get(cell, 0.0) for cell in members)
    timed = [worst[cell] for cell in members if cell in worst]
    if timed:
        without, row = min(timed, key=lambda item: item[0])
        worst_text = "%.1f" % without
        scene = row["scene"]
        with_text = "%.1f" % min(number(row["slack_ps"], "hold paths") for without, row in timed)
    else:
        worst_text, scene, with_text = "-", "-", "-"
    spare = sum(1 for cell in members if cell not in worst or worst[cell][0] >= MARGIN)
    rows.append([kind, len(members), "%.2f" % area, "%.3f" % (power * 1e3), worst_text, scene, with_text, spare])
spare = sum(1 for cell in hold_cells if cell not in worst or worst[cell][0] >= MARGIN)
rows.append(["all", len(hold_cells), "%.2f" % hold_area,
             "%.3f" % (sum(power_of.get(cell, 0.0) for cell in hold_cells) * 1e3), "", "", "", spare])
write_table(folder, "hold_classes", ["class", "cells", "area_um2", "power_mw", "worst_slack_without_ps", "scene",
                                     "worst_slack_with_ps", "cells_not_needed"], rows)
report.append(text_table("Hold cells by class of path (not needed: slack without them at least %d ps everywhere)" % MARGIN,
                         ["class", "cells", "area um2", "power mW", "worst without (ps)", "scene", "worst with (ps)",
                          "not needed"], rows))

# lsi_tdata
lsi_cells = [cell for cell, (without, row) in worst.items() if plain(row["startpoint"]).startswith("lsi_tdata[")]
per_bit = collections.Counter(plain(worst[cell][1]["startpoint"]) for cell in lsi_cells)
report.append("lsi_tdata: %d hold cells (%.1f%% of %d), %.2f um2; bits by cell count: %s\n" % (
    len(lsi_cells), 100.0 * len(lsi_cells) / len(hold_cells), len(hold_cells),
    sum(number(hold_cells[cell]["area_um2"], "cells.csv") for cell in lsi_cells),
    ", ".join("%d cells: %d bits" % (count, bits) for count, bits in
              sorted(collections.Counter(per_bit.values()).items()))))

# lsi_tdata bits: the shift path at FF, which needs the most, against each bit's cells and place
lsi = read_csv(os.path.join(folder, "lsi_paths_shift.csv"),
               ["scene", "bit", "endpoint", "slack_ps", "clock_delay_ps", "required_ps", "pin", "cell", "arrival_ps",
                "x_um", "y_um"])
bits = collections.OrderedDict()
for row in lsi:
    if row["scene"] == "shift_ff":
        bits.setdefault(plain(row["bit"]), []).append(row)
if not bits:
    fail("no shift_ff rows in lsi_paths_shift.csv")


def point_cell(point):
    return plain(point["pin"]).rsplit("/", 1)[0]


bit_rows = []
for bit, points in bits.items():
    for point in points:
        if point["x_um"] == "" or point["y_um"] == "":
            fail(f"{bit}: no place for {point['pin']}")
    outputs = [p for p in points if hold_pattern.match(point_cell(p)) and p["pin"].endswith("/Y")]
    inputs = [p for p in points if hold_pattern.match(point_cell(p)) and p["pin"].endswith("/A")]
    if len(outputs) != len(inputs):
        fail(f"{bit}: hold cells enter and leave the path unevenly")
    added = sum(number(y["arrival_ps"], "lsi") - number(a["arrival_ps"], "lsi") for a, y in zip(inputs, outputs))
    # The enable mux is the one logic cell between the port buffer and the register (an AO32,
    # or whatever the repair remapped it to).
    logic_outputs = [i for i, p in enumerate(points) if p["pin"].endswith("/Y") and p["cell"] != "port"
                     and not hold_pattern.match(point_cell(p))]
    mux = logic_outputs[1:]
    if len(mux) != 1:
        fail(f"{bit}: {len(mux)} logic cells between the port buffer and the register")
    before_mux = sum(1 for i, p in enumerate(points) if i < mux[0] and p in outputs)
    sizes = collections.Counter(p["cell"].split("_")[0] for p in outputs)
    stages = collections.Counter(stage_of[point_cell(p)] for p in outputs)
    port, register = points[0], points[-1]
    slack = number(port["slack_ps"], "lsi")
    arrival = number(register["arrival_ps"], "lsi")
    bit_rows.append([bit, len(outputs), sizes.get("BUFx2", 0), sizes.get("BUFx4", 0),
                     len(outputs) - sizes.get("BUFx2", 0) - sizes.get("BUFx4", 0),
                     stages.get("clock tree", 0), stages.get("global route", 0),
                     len(outputs) - stages.get("clock tree", 0) - stages.get("global route", 0), before_mux,
                     port["y_um"], points[mux[0]]["x_um"], points[mux[0]]["y_um"], register["x_um"], register["y_um"],
                     "%.1f" % added, "%.1f" % (arrival - added), port["clock_delay_ps"], "%.1f" % slack,
                     "%.1f" % (slack - added)])
header = ["bit", "hold_cells", "BUFx2", "BUFx4", "other", "from_clock_tree", "from_global_route", "from_other_stages",
          "before_mux", "pin_y_um", "mux_x_um", "mux_y_um", "register_x_um", "register_y_um", "hold_delay_ps",
          "arrival_without_ps", "clock_delay_ps", "slack_ps", "slack_without_ps"]
write_table(folder, "lsi_bits", header, bit_rows)
groups = collections.defaultdict(list)
for row in bit_rows:
    groups[row[1]].append(row)


def spread(rows, index, digits=1):
    values = [number(str(row[index]), "lsi_bits") for row in rows]
    return ("%.*f to %.*f" % (digits, min(values), digits, max(values))) if min(values) != max(values) else \
        "%.*f" % (digits, values[0])


def mean(rows, index):
    return "%.1f" % (sum(number(str(row[index]), "lsi_bits") for row in rows) / len(rows))


rows = [[count, len(members), mean(members, 2), mean(members, 3), mean(members, 5), mean(members, 6),
         mean(members, 8), spread(members, 14), spread(members, 18), spread(members, 15), spread(members, 16),
         spread(members, 9, 0)]
        for count, members in sorted(groups.items())]
write_table(folder, "lsi_groups", ["hold_cells", "bits", "BUFx2", "BUFx4", "from_clock_tree", "from_global_route",
                                   "before_mux", "hold_delay_ps", "slack_without_ps", "arrival_without_ps",
                                   "clock_delay_ps", "pin_y_um"], rows)
report.append(text_table("lsi_tdata bits by hold cell count, shift at FF (means of cells, ranges of delays)",
                         ["cells", "bits", "BUFx2", "BUFx4", "tree", "groute", "before mux", "hold delay",
                          "slack without", "arrival without", "clock", "pin y"], rows))

# Hold cells by class and the stage that added them
rows = []
for kind, members in sorted(classes.items(), key=lambda item: -len(item[1])):
    by_stage = collections.Counter(stage_of[cell] for cell in members)
    rows.append([kind] + [by_stage.get(STAGE_NAMES[stage], 0) for stage in STAGES[:4]])
write_table(folder, "hold_classes_by_stage", ["class"] + [STAGE_NAMES[stage] for stage in STAGES[:4]], rows)
report.append(text_table("Hold cells by class and the stage that added them",
                         ["class"] + [STAGE_NAMES[stage] for stage in STAGES[:4]], rows))

# Power by group
memories = {}
groups = collections.Counter()
for row in power_rows:
    name = plain(row["instance"])
    power = number(row["total_w"], "power_instances.csv")
    if MEMORY.match(row["cell"]) or row["cell"] == "frc_pll":
        group = "SRAM macros" if MEMORY.match(row["cell"]) else "PLL"
        if group == "SRAM macros":
            memories[name] = (row["cell"], power)
    elif row["clock_network"] == "1":
        group = "clock tree"
    elif row["sequential"] == "1":
        group = "registers"
    elif hold_pattern.match(name):
        group = "hold buffers"
    else:
        group = "combinational"
    groups[group] += power
if len(memories) != 21:
    fail(f"{len(memories)} SRAM macros in power_instances.csv, not 21")
timer = read_csv(os.path.join(folder, "power_groups.csv"), ["group", "internal_w", "switching_w", "leakage_w", "total_w"])
timer_total = {row["group"]: number(row["total_w"], "power_groups.csv") for row in timer}
if abs(timer_total["Total"] - total_power) > 1e-3 * timer_total["Total"]:
    fail("instance powers add up to %.6f W, the timer's total is %.6f W" % (total_power, timer_total["Total"]))
order = ["SRAM macros", "PLL", "clock tree", "registers", "combinational", "hold buffers"]
rows = [[group, "%.2f" % (groups[group] * 1e3), "%.1f" % (100.0 * groups[group] / total_power)] for group in order]
rows.append(["total", "%.2f" % (total_power * 1e3), "100.0"])
write_table(folder, "power_groups_census", ["group", "power_mw", "share_pct"], rows)
report.append(text_table("Power on the workload at TT by group", ["group", "mW", "%"], rows))
rows = [[row["group"], "%.2f" % (number(row["total_w"], "power_groups.csv") * 1e3)] for row in timer]
report.append(text_table("The timer's own groups", ["group", "mW"], rows))

# SRAM activity from the RTL census
if not os.path.isfile(args.census_log):
    fail(f"no file {args.census_log}")
counts = {}
uses = {}
gates = []
census_line = re.compile(r"^CENSUS (ram|regfile|use|gate) (\S+) (.*)$")
with open(args.census_log) as log:
    for line in log:
        if not line.startswith("CENSUS"):
            continue
        match = census_line.match(line.rstrip("\n"))
        if not match:
            fail(f"unparsed census line: {line.strip()}")
        kind, scope, rest = match.groups()
        items = rest.split()
        if not all(re.fullmatch(r"[a-z_]+=\S+", item) for item in items):
            fail(f"unparsed census line: {line.strip()}")
        values = dict(item.split("=", 1) for item in items)
        needed = {"ram": ["cycles", "enabled", "writes"], "regfile": ["write_cycles", "writes", "read_cycles", "reads"],
                  "use": ["up", "ram", "used"], "gate": ["edges", "enabled", "passed"]}[kind]
        if any(key not in values for key in needed) or \
                any(not values[key].isdigit() for key in needed if key != "ram"):
            fail(f"unparsed census line: {line.strip()}")
        parts = scope.split(".")
        if parts[:2] != ["matapedia_frc_tb", "dut"]:
            fail(f"census scope outside the block: {scope}")
        parts = parts[2:]
        if kind in ("ram", "regfile"):
            counts[".".join(parts[:-1]) + ".u_macro"] = (kind, values)
        elif kind == "use":
            up = int(values["up"])
            owner = ".".join(parts[:-up]) if up < len(parts) else ""
            target = values["ram"]
            uses[(owner + "." + target + ".u_macro").lstrip(".")] = int(values["used"])
        else:
            gates.append((".".join(parts[:-1]), values))
if not counts or not gates:
    fail(f"{args.census_log} has no memory or clock gate counts")

sram_rows = []
for name, (cell, power) in sorted(memories.items()):
    if name not in counts:
        fail(f"no census count for {name}")
    kind, values = counts[name]
    used = None
    for pattern, value in uses.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", r"[0-9]+"), name):
            used = value
    if used is None:
        fail(f"no use count for {name}")
    if kind == "ram":
        cycles = int(values["cycles"])
        enabled = int(values["enabled"])
        writes = int(values["writes"])
        reads = enabled - writes
        sram_rows.append([name, cell, "%.3f" % (power * 1e3), cycles, "%.1f" % (100.0 * enabled / cycles),
                          "%.1f" % (100.0 * writes / cycles), "%.1f" % (100.0 * reads / cycles),
                          "%.1f" % (100.0 * used / cycles), "%.1f" % (100.0 * used / reads if reads else 0.0)])
    else:
        write_cycles = int(values["write_cycles"])
        read_cycles = int(values["read_cycles"])
        writes = int(values["writes"])
        reads = int(values["reads"])
        sram_rows.append([name, cell, "%.3f" % (power * 1e3), "%d/%d" % (write_cycles, read_cycles),
                          "w %.1f / r %.1f" % (100.0 * writes / write_cycles, 100.0 * reads / read_cycles),
                          "%.1f" % (100.0 * writes / write_cycles), "%.1f" % (100.0 * reads / read_cycles),
                          "%.1f" % (100.0 * used / read_cycles), "%.1f" % (100.0 * used / reads if reads else 0.0)])
header = ["macro", "cell", "power_mw", "cycles", "enabled_pct", "write_pct", "read_pct", "used_pct", "used_of_reads_pct"]
write_table(folder, "srams", header, sram_rows)
report.append(text_table("SRAMs on the workload (power at TT is an estimate on typical views)", header, sram_rows))

# Clock gates
gated = [row for row in registers if row["clock_gate"] != "-"]
rows = []
for scope, values in gates:
    edges = int(values["edges"])
    rows.append([scope, edges, "%.1f" % (100.0 * int(values["enabled"]) / edges), values["passed"],
                 sum(1 for row in gated if plain(row["clock_gate"]).startswith(scope))])
write_table(folder, "clock_gates", ["gate", "clock_edges", "enable_duty_pct", "edges_passed", "registers_behind"], rows)
enabled_registers = sum(1 for row in registers if "$_DFFE_" in row["instance"] or "$_SDFFE_" in row["instance"])
report.append("Registers with a load enable (recirculating mux, synthesis name $_DFFE_ or $_SDFFE_): %d of %d (%.1f%%)\n"
              % (enabled_registers, len(registers), 100.0 * enabled_registers / len(registers)))
report.append(text_table("Clock gates (%d of %d registers behind a gate, %.1f%%)" % (
    len(gated), len(registers), 100.0 * len(gated) / len(registers)),
    ["gate", "clock edges", "enable duty %", "edges passed", "registers"], rows))

# Register clock gates inferred by synthesis (written by gate_table.py)
inferred_gates = read_csv(os.path.join(folder, "register_clock_gates.csv"),
                          ["gate", "module", "register_names", "registers_behind", "clock", "clock_edges",
                           "edges_passed", "duty", "startup_edges", "startup_passed"])
gate_classes = read_csv(os.path.join(folder, "register_clock_gate_classes.csv"),
                        ["duty", "gates", "registers", "mean_duty_by_registers"])
rows = [[row["duty"], row["gates"], row["registers"],
         "%.2f" % (100.0 * number(row["mean_duty_by_registers"], "gate classes")) if row["mean_duty_by_registers"] else "-"]
        for row in gate_classes]
report.append(text_table("Register clock gates inferred by synthesis by duty on the workload (edges passed of their "
                         "clock's edges)", ["duty", "gates", "registers", "mean duty % by registers"], rows))
startup = [row for row in inferred_gates if int(row["startup_passed"])]
idle = [row for row in inferred_gates if int(row["edges_passed"]) == int(row["startup_passed"])]
report.append("Register clock gates: %d of them passed %d edges before the first input beat, which depend on the start "
              "values of registers without a reset; %d passed no edge after it\n" % (
                  len(startup), sum(int(row["startup_passed"]) for row in startup), len(idle)))
ranked = sorted(inferred_gates, key=lambda row: (number(row["duty"], "register_clock_gates.csv"),
                                                  int(re.sub(r"\D", "", row["gate"]) or 0)))
for title, chosen in (("highest", list(reversed(ranked[-5:]))), ("lowest", ranked[:5])):
    report.append(text_table(f"The five register clock gates of {title} duty",
                             ["gate", "module", "registers", "behind", "clock", "passed", "of edges", "duty %",
                              "at start-up"],
                             [[row["gate"], row["module"], row["register_names"], row["registers_behind"], row["clock"],
                               row["edges_passed"], row["clock_edges"],
                               "%.2f" % (100.0 * number(row["duty"], "register_clock_gates.csv")),
                               row["startup_passed"]] for row in chosen]))

# Threshold flavours and drive
flavour_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
by_flavour = collections.defaultdict(lambda: [0, 0.0])
by_drive = collections.defaultdict(lambda: [0, 0.0])
for row in cells:
    area = number(row["area_um2"], "cells.csv")
    by_flavour[row["flavour"]][0] += 1
    by_flavour[row["flavour"]][1] += area
    by_drive[(row["flavour"], row["drive"])][0] += 1
    by_drive[(row["flavour"], row["drive"])][1] += area
all_cells = sum(count for count, area in by_flavour.values())
all_area = sum(area for count, area in by_flavour.values())
rows = [[flavour_names[f], by_flavour[f][0], "%.1f" % (100.0 * by_flavour[f][0] / all_cells), "%.2f" % by_flavour[f][1],
         "%.1f" % (100.0 * by_flavour[f][1] / all_area)] for f in ("R", "L", "SL")]
write_table(folder, "cells_by_flavour", ["flavour", "cells", "cells_pct", "area_um2", "area_pct"], rows)
report.append(text_table("Standard cells by threshold flavour", ["flavour", "cells", "%", "area um2", "%"], rows))


def drive_key(drive):
    if drive == "-":
        return 0.0
    return float(re.sub(r"[a-z]+$", "", drive).replace("p", "."))


rows = [[flavour_names[f], "x" + d if d != "-" else "-", count, "%.2f" % area]
        for (f, d), (count, area) in sorted(by_drive.items(), key=lambda item: (item[0][0], drive_key(item[0][1])))]
write_table(folder, "cells_by_drive", ["flavour", "drive", "cells", "area_um2"], rows)

rows = []
for flavour in ("SL", "L"):
    members = [row for row in cells if row["flavour"] == flavour]
    slacks = [number(row["setup_slack_ss_ps"], "cells.csv") for row in members if row["setup_slack_ss_ps"]]
    untimed = len(members) - len(slacks)
    rows.append([flavour_names[flavour], len(members), untimed,
                 "%.1f" % min(slacks) if slacks else "-",
                 sum(1 for s in slacks if s < 50), sum(1 for s in slacks if 50 <= s < 100),
                 sum(1 for s in slacks if 100 <= s < 200), sum(1 for s in slacks if s >= 200),
                 "%.1f" % sum(number(row["area_um2"], "cells.csv") for row in members
                              if row["setup_slack_ss_ps"] and number(row["setup_slack_ss_ps"], "cells.csv") >= 100)])
write_table(folder, "vt_setup_slack", ["flavour", "cells", "untimed", "worst_ps", "below_50", "50_to_100", "100_to_200",
                                       "200_and_more", "area_100_and_more_um2"], rows)
report.append(text_table("Setup slack at SS in func of the fast-threshold cells (worst path through the cell)",
                         ["flavour", "cells", "untimed", "worst ps", "<50", "50-100", "100-200", ">=200",
                          "area >=100 um2"], rows))

# Register banks that hold through a recirculating mux (written by bank_table.py)
bank_rows = read_csv(os.path.join(folder, "register_banks_full.csv"),
                     ["module", "bank", "width", "enable_net", "duty", "setup_slack_ss_ps", "enable_from_input_port",
                      "clocks", "changes_outside_enable"])
class_rows = read_csv(os.path.join(folder, "register_bank_classes.csv"), ["width", "duty", "banks", "registers"])
held_registers = sum(int(row["width"]) for row in bank_rows)
report.append("Registers that hold through a recirculating mux: %d of %d in %d banks, %d banks (%d registers) with an "
              "enable from an input port\n" % (
                  held_registers, len(registers), len(bank_rows),
                  sum(1 for row in bank_rows if row["enable_from_input_port"] == "yes"),
                  sum(int(row["width"]) for row in bank_rows if row["enable_from_input_port"] == "yes")))
widths = []
for row in class_rows:
    if row["width"] not in widths:
        widths.append(row["width"])
duties = []
for row in class_rows:
    if row["duty"] not in duties:
        duties.append(row["duty"])
registers_in = {(row["width"], row["duty"]): row["registers"] for row in class_rows}
rows = [[width] + [registers_in[(width, duty)] for duty in duties] for width in widths]
report.append(text_table("Registers by bank width (rows) and enable duty on the workload (columns)",
                         ["width"] + duties, rows))
widest = sorted(bank_rows, key=lambda row: -int(row["width"]))[:25]
report.append(text_table("The 25 widest banks", ["module", "bank", "width", "duty", "slack ps", "from port", "clock"],
                         [[row["module"], row["bank"], row["width"], row["duty"], row["setup_slack_ss_ps"],
                           row["enable_from_input_port"], row["clocks"]] for row in widest]))


# Leakage at TT by threshold flavour and group
def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


leakage = collections.defaultdict(float)
for row in power_rows:
    name = plain(row["instance"])
    if MEMORY.match(row["cell"]) or row["cell"] == "frc_pll":
        group = "macros"
    elif row["clock_network"] == "1":
        group = "clock tree"
    elif row["sequential"] == "1":
        group = "registers"
    elif hold_pattern.match(name):
        group = "hold cells"
    else:
        group = "combinational"
    leakage[(group, flavour_of(row["cell"]))] += number(row["leakage_w"], "power_instances.csv")
leakage_groups = ["registers", "combinational", "clock tree", "hold cells", "macros"]
leakage_flavours = ["RVT", "LVT", "SLVT", "macro"]
rows = []
for group in leakage_groups + ["all"]:
    values = [sum(leakage[(g, f)] for g in (leakage_groups if group == "all" else [group])) for f in leakage_flavours]
    rows.append([group] + ["%.4f" % (value * 1e3) for value in values] + ["%.4f" % (sum(values) * 1e3)])
timer_leakage = sum(number(row["leakage_w"], "power_groups.csv") for row in timer if row["group"] == "Total")
if abs(sum(leakage.values()) - timer_leakage) > 1e-3 * timer_leakage + 1e-9:
    fail("instance leakage adds up to %.6g W, the timer's total is %.6g W" % (sum(leakage.values()), timer_leakage))
write_table(folder, "leakage", ["group"] + [f"{f}_mw" for f in leakage_flavours] + ["total_mw"], rows)
report.append(text_table("Leakage at TT by group and threshold flavour (mW)",
                         ["group"] + leakage_flavours + ["total"], rows))


# Test clock arrival by functional domain in the test modes
def mid(row):
    return (number(row["early_ps"], "test clock") + number(row["late_ps"], "test clock")) / 2.0


domain_of = {}
for row in registers:
    clocks = row["clocks"].split()
    domain_of[plain(row["instance"])] = clocks[0] if len(clocks) == 1 else "-"
arrival_rows = []
for mode in ("bypass", "shift"):
    arrivals = read_csv(os.path.join(folder, f"test_clock_{mode}.csv"),
                        ["instance", "scene", "early_ps", "late_ps", "macro", "clock_output", "port_side"])
    references = read_csv(os.path.join(folder, f"test_clock_reference_{mode}.csv"),
                          ["scene", "mean_ps", "reference_pin", "reference_early_ps", "reference_late_ps"])
    for reference in references:
        scene = reference["scene"]
        budget_mean = number(reference["mean_ps"], "reference")
        reference_early = number(reference["reference_early_ps"], "reference")
        reference_late = number(reference["reference_late_ps"], "reference")
        reference_mid = (reference_early + reference_late) / 2.0
        sinks = [row for row in arrivals if row["scene"] == scene and row["macro"] == "0" and row["clock_output"] == "0"
                 and plain(row["instance"]) not in memory_instances]
        if not sinks:
            fail(f"no register arrivals for {scene}")
        own_mean = sum(mid(row) for row in sinks) / len(sinks)
        for domain in ("core_clk", "fab_clk", "ring_clk", "all"):
            members = [row for row in sinks if domain == "all" or domain_of.get(plain(row["instance"])) == domain]
            if not members:
                fail(f"no {domain} registers in {scene}")
            times = [mid(row) for row in members]
            inputs = [mid(row) for row in members if "input" in row["port_side"]]
            input_early = [number(row["early_ps"], "test clock") for row in members if "input" in row["port_side"]]
            input_late = [number(row["late_ps"], "test clock") for row in members if "input" in row["port_side"]]
            outputs = [mid(row) for row in members if "output" in row["port_side"]]
            arrival_rows.append([scene, domain, len(members), "%.1f" % (sum(times) / len(times)), "%.1f" % min(times),
                                 "%.1f" % max(times), len(inputs),
                                 "%.1f" % (sum(inputs) / len(inputs)) if inputs else "",
                                 "%.1f" % min(inputs) if inputs else "", "%.1f" % max(inputs) if inputs else "",
                                 len(outputs), "%.1f" % (sum(outputs) / len(outputs)) if outputs else "",
                                 "%.1f" % budget_mean, "%.1f" % reference_mid,
                                 "%.1f" % (sum(times) / len(times) - budget_mean),
                                 "%.1f" % (sum(inputs) / len(inputs) - budget_mean) if inputs else "",
                                 "%.1f" % (sum(outputs) / len(outputs) - budget_mean) if outputs else "",
                                 "%.2f" % (own_mean - budget_mean), plain(reference["reference_pin"]),
                                 "%.1f" % (sum(input_early) / len(input_early) - reference_early) if inputs else "",
                                 "%.1f" % (sum(input_late) / len(input_late) - reference_late) if inputs else ""])
header = ["scene", "domain", "registers", "mean_ps", "min_ps", "max_ps", "input_port_registers", "input_port_mean_ps",
          "input_port_min_ps", "input_port_max_ps", "output_port_registers", "output_port_mean_ps", "budget_mean_ps",
          "reference_ps", "mean_offset_ps", "input_port_offset_ps", "output_port_offset_ps", "census_mean_offset_ps",
          "reference_pin", "input_port_early_offset_ps", "input_port_late_offset_ps"]
write_table(folder, "test_clock_domains", header, arrival_rows)
report.append(text_table("test_clk arrival by functional domain (midway early and late, ps), offsets from the mean "
                         "that the port budgets count from",
                         ["scene", "domain", "regs", "mean", "min", "max", "in regs", "in mean", "out regs", "out mean",
                          "budget mean", "offset", "in offset", "out offset"],
                         [[row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7], row[10], row[11], row[12],
                           row[14], row[15], row[16]] for row in arrival_rows]))


# Hold times of the memories' input pins from their typical views, and the related clock
def liberty_holds(cell):
    path = os.path.join(args.liberty_dir, cell + ".lib")
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    with open(path) as source:
        text = source.read()
    holds = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(2)
        following = re.search(r"\b(pin|bus)\s*\(\s*\w+\s*\)\s*\{", text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        for timing in re.finditer(r"related_pin\s*:\s*\"?(\w+)\"?\s*;\s*timing_type\s*:\s*hold_rising\s*;(.*?)\}\s*\}",
                                  body, re.S):
            values = [float(value) for value in re.findall(r"-?\d+\.\d+",
                                                           " ".join(re.findall(r"values\s*\((.*?)\)", timing.group(2),
                                                                               re.S)))]
            if values:
                holds[name] = (timing.group(1), min(values) * 1e3, max(values) * 1e3)
    if not holds:
        fail(f"no hold checks in {path}")
    return holds


def clock_pin_of(cell, pin):
    if cell.startswith("fakeram"):
        return "clk"
    return "rclk" if pin.startswith("r") else "wclk"


sram_hold_cells = collections.Counter()
for row in detail_rows:
    if row[10] != "SRAM pins":
        continue
    end = row[6]
    instance = instance_of(end)
    if instance in memory_instances and "/" in end:
        pin = re.sub(r"\[\d+\]$", "", end.rsplit("/", 1)[1])
        sram_hold_cells[(instance, clock_pin_of(memories[instance][0], pin))] += 1
clock_rows = read_csv(os.path.join(folder, "sram_clocks.csv"),
                      ["macro", "cell", "clock_pin", "clock", "scene", "early_ps", "late_ps", "launching_registers",
                       "launch_mean_ps", "launch_min_ps", "launch_max_ps"])
holds_of = {}
sram_rows = []
by_pin = collections.OrderedDict()
for row in clock_rows:
    by_pin.setdefault((plain(row["macro"]), row["cell"], row["clock_pin"], row["clock"]), {})[row["scene"]] = row
for (macro, cell, clock_pin, clock), scenes in by_pin.items():
    if cell not in holds_of:
        holds_of[cell] = liberty_holds(cell)
    pin_holds = [(low, high) for pin, (related, low, high) in holds_of[cell].items() if related == clock_pin]
    if not pin_holds:
        fail(f"{cell}: no hold check related to {clock_pin}")
    values = []
    for scene in ("func_ff", "func_ss"):
        if scene not in scenes:
            fail(f"{macro}/{clock_pin}: no {scene} row")
        row = scenes[scene]
        pin_time = (number(row["early_ps"], "sram clocks") + number(row["late_ps"], "sram clocks")) / 2.0
        launch = number(row["launch_mean_ps"], "sram clocks")
        values += ["%.1f" % pin_time, "%.1f" % launch, "%.1f" % (pin_time - launch),
                   "%.1f" % number(row["launch_min_ps"], "sram clocks"), "%.1f" % number(row["launch_max_ps"], "sram clocks")]
    sram_rows.append([macro, cell, clock_pin, clock, scenes["func_ff"]["launching_registers"]] + values +
                     ["%.0f to %.0f" % (min(low for low, high in pin_holds), max(high for low, high in pin_holds)),
                      sram_hold_cells.get((macro, clock_pin), 0)])
if len({row[0] for row in sram_rows}) != 21:
    fail("%d memories in sram_clocks.csv, not 21" % len({row[0] for row in sram_rows}))
header = ["macro", "cell", "clock_pin", "clock", "launching_registers", "ff_pin_ps", "ff_launch_mean_ps",
          "ff_pin_minus_launch_ps", "ff_launch_min_ps", "ff_launch_max_ps", "ss_pin_ps", "ss_launch_mean_ps",
          "ss_pin_minus_launch_ps", "ss_launch_min_ps", "ss_launch_max_ps", "hold_time_ps", "hold_cells"]
write_table(folder, "sram_input_hold", header, sram_rows)
report.append(text_table("SRAM clock pins against the registers launching into their inputs, func (ps)",
                         ["macro", "clock", "regs", "FF pin", "FF launch", "FF diff", "SS pin", "SS launch", "SS diff",
                          "hold", "hold cells"],
                         [[row[0], row[2], row[4], row[5], row[6], row[7], row[10], row[11], row[12], row[15], row[16]]
                          for row in sram_rows]))

# Memory chip enables at SS
enables = read_csv(os.path.join(folder, "memory_enables.csv"),
                   ["macro", "cell", "pin", "startpoint", "slack_ss_ps", "logic_levels", "buffers", "data_ps",
                    "macro_clock_ps", "launch_clock_ps"])
rows = []
for row in enables:
    slack = number(row["slack_ss_ps"], "memory_enables.csv")
    rows.append([plain(row["macro"]), row["pin"], plain(row["startpoint"]), "%.1f" % slack, row["logic_levels"],
                 row["buffers"], "%.1f" % number(row["data_ps"], "memory_enables.csv"),
                 "%.1f" % number(row["macro_clock_ps"], "memory_enables.csv"),
                 "%.1f" % number(row["launch_clock_ps"], "memory_enables.csv"), "%.1f" % (slack - 40), "%.1f" % (slack - 130)])
header = ["macro", "pin", "startpoint", "slack_ss_ps", "logic_levels", "buffers", "data_ps", "macro_clock_ps",
          "launch_clock_ps", "slack_clock_40ps_earlier", "slack_clock_130ps_earlier"]
write_table(folder, "memory_enable_paths", header, rows)
report.append(text_table("Memory enables, worst setup path at SS in func (ps)",
                         ["macro", "pin", "slack", "levels", "buffers", "data", "macro clock", "-40", "-130"],
                         [[row[0], row[1], row[3], row[4], row[5], row[6], row[7], row[9], row[10]] for row in rows]))

summary = os.path.join(folder, "summary.txt")
with open(summary, "w") as target:
    target.write("\n".join(report))
print("\n".join(report))
print(f"census_report: tables in {folder}, summary in {summary}")
