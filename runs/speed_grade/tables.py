#!/usr/bin/env python3
"""Tables of the speed grade record from the timing sessions' output.

Usage: tables.py FOLDER
FOLDER holds the sessions that run.sh makes: routed_SS (with the flavour swap), routed_FF,
routed_FF_swapped, routed_SS_cut, routed_FF_cut, placed_740 and placed_841. The tables go to
standard output as reStructuredText.
"""

import csv
import pathlib
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_transform", "u_peaks", "u_rematch", "u_input", "u_registers", "u_clock_reset",
         "u_lsi_fifo", "u_spo_fifo", "u_cand_fifo", "u_vec_fifo", "u_ring_node", "top", "port"]
CLASSES = ["register to register", "SRAM read", "SRAM write", "clock gate enable",
           "crossing bound", "reset bound", "port budget"]
BUFFERS = re.compile(r"^(BUF|INV|HB)")
PIN = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
LATENCY = re.compile(r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+clock network delay")
CRPR = re.compile(r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+clock reconvergence pessimism")
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack")


def need(path):
    if not path.is_file():
        raise SystemExit(f"missing {path}")
    return path


def rows(path):
    with need(path).open() as handle:
        found = list(csv.DictReader(handle, delimiter="\t"))
    if not found:
        raise SystemExit(f"no rows in {path}")
    return found


def endpoint_rows(path):
    """One row for each endpoint, its worst. The timer gives an endpoint once for each path group,
    so a register behind a crossing bound comes twice."""
    worst = {}
    for row in rows(path):
        kept = worst.get(row["endpoint"])
        if kept is None or float(row["slack_ps"]) < float(kept["slack_ps"]):
            worst[row["endpoint"]] = row
    return list(worst.values())


def summary(folder):
    figures = {"census": []}
    for line in need(folder / "summary.txt").read_text().splitlines():
        words = line.split()
        if words[0] in ("worst", "total"):
            figures[f"{words[0]} {words[1]}"] = float(words[2])
        elif words[0] == "failing":
            figures["failing"] = int(words[1])
        elif line.startswith(("SLVT share", "on failing paths", "cells ", "after the swap")):
            figures["census"].append(line)
        else:
            raise SystemExit(f"unread line in {folder / 'summary.txt'}: {line}")
    for key in ("worst max", "total max", "failing"):
        if key not in figures:
            raise SystemExit(f"no '{key}' in {folder / 'summary.txt'}")
    return figures


def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def unit_key(unit):
    return UNITS.index(unit) if unit in UNITS else len(UNITS)


def short(pin):
    return pin.split("$_")[0]


def failing(endpoints):
    # A slack that rounds to -0.0 still fails, so the sign decides.
    return [row for row in endpoints if row["slack_ps"].startswith("-")]


def by_unit_and_class(endpoints, title):
    counts = defaultdict(Counter)
    worst = {}
    tns = Counter()
    for row in failing(endpoints):
        slack = float(row["slack_ps"])
        counts[row["unit"]][row["class"]] += 1
        worst[row["unit"]] = min(worst.get(row["unit"], 0.0), slack)
        tns[row["unit"]] += slack
    unknown = {name for unit in counts for name in counts[unit]} - set(CLASSES)
    if unknown:
        raise SystemExit(f"unknown classes {sorted(unknown)}")
    used = [name for name in CLASSES if any(counts[unit][name] for unit in counts)]
    body = []
    for unit in sorted(counts, key=unit_key):
        body.append([f"``{unit}``"] + [str(counts[unit][name]) for name in used]
                    + [str(sum(counts[unit].values())), f"{worst[unit]:+.1f}", f"{tns[unit] / 1000:.2f}"])
    total = Counter()
    for unit in counts:
        total.update(counts[unit])
    body.append(["all"] + [str(total[name]) for name in used] + [str(sum(total.values())),
                 f"{min(worst.values()):+.1f}", f"{sum(tns.values()) / 1000:.2f}"])
    return table(title, ["unit"] + used + ["all", "worst (ps)", "TNS (ns)"], body)


def value(row):
    slack = float(row["slack_ps"])
    return -1e-6 if slack == 0 and row["slack_ps"].startswith("-") else slack


def histogram(endpoints, swapped, title):
    before = [value(row) for row in endpoints]
    after = [value(row) for row in swapped]
    body = []
    for top in range(50, -150, -10):
        body.append([f"{top - 10:+d} to {top:+d}", str(sum(1 for slack in before if top - 10 <= slack < top)),
                     str(sum(1 for slack in after if top - 10 <= slack < top))])
    body.append(["below -150", str(sum(1 for slack in before if slack < -150)),
                 str(sum(1 for slack in after if slack < -150))])
    return table(title, ["slack (ps)", "endpoints", "after the flavour swap"], body)


def report_paths(path):
    """Paths of a full report: pins with their cells and delays, clock latencies and slack."""
    found = []
    for block in need(path).read_text().split("Startpoint: ")[1:]:
        pins = []
        latencies = []
        crpr = 0.0
        slack = None
        arrived = False
        for line in block.splitlines():
            if "data arrival time" in line:
                arrived = True
            match = LATENCY.match(line)
            if match:
                latencies.append(float(match.group(1)))
            match = CRPR.match(line)
            if match:
                crpr = float(match.group(1))
            match = PIN.match(line)
            if match and not arrived:
                pins.append((match.group(3), match.group(4), float(match.group(1))))
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None or len(pins) < 2:
            raise SystemExit(f"unreadable path in {path}: {block.splitlines()[0]}")
        found.append({"pins": pins, "latencies": latencies, "crpr": crpr, "slack": slack})
    return found


def describe(path):
    """Clock to output, logic, levels, flavours and clock skew of one reported path."""
    pins = path["pins"]
    registered = "/" in pins[0][0]
    launch = pins[1][2] if registered else 0.0
    cells = pins[2:-1] if registered else pins[1:-1]
    logic = sum(delay for _, _, delay in cells) + pins[-1][2]
    flavours = Counter()
    for _, cell, _ in pins[1:]:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            flavours[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]] += 1
    skew = None
    if len(path["latencies"]) == 2:
        skew = path["latencies"][1] - path["latencies"][0] + path["crpr"]
    longest = max(cells, key=lambda cell: cell[2]) if cells else ("", "", 0.0)
    return {
        "levels": len(cells), "buffers": sum(1 for _, cell, _ in cells if BUFFERS.match(cell)),
        "launch": launch, "logic": logic, "flavours": flavours, "skew": skew, "longest": longest,
        "start": pins[0][0].split("/")[0] if registered else pins[0][0], "end": pins[-1][0],
    }


def flavour_text(flavours):
    return ", ".join(f"{flavours[name]} {name}" for name in ("RVT", "LVT", "SLVT") if flavours[name])


def timing_text(facts):
    skew = "" if facts["skew"] is None else f" / {facts['skew']:+.0f}"
    return f"{facts['launch']:.0f} / {facts['logic']:.0f}{skew}"


def worst_paths(folder, endpoints, count):
    by_pin = {row["endpoint"]: row for row in endpoints}
    body = []
    for index, path in enumerate(report_paths(folder / "failing.rpt")[:count], 1):
        facts = describe(path)
        end = by_pin.get(facts["end"])
        if end is None:
            raise SystemExit(f"path {index} ends at {facts['end']}, which no endpoint row names")
        _, cell, delay = facts["longest"]
        body.append([str(index), f"{path['slack']:+.1f}", f"``{short(facts['start'])}``",
                     f"``{short(facts['end'])}``", end["class"],
                     f"{facts['levels']} ({facts['buffers']})", flavour_text(facts["flavours"]),
                     timing_text(facts), f"{cell} {delay:.0f}"])
    return body


def structure(pin):
    """The register group of an endpoint, with bit, path and lane numbers taken out."""
    name = pin.split("/")[0]
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"u_lane\d", "u_lane*", name)


def by_structure(folder, endpoints, swapped):
    """Failing register groups, with their worst slack before and after the flavour swap."""
    after = {row["endpoint"]: float(row["slack_ps"]) for row in swapped}
    failed_after = {row["endpoint"] for row in failing(swapped)}
    worst_path = {}
    for path in report_paths(folder / "failing.rpt"):
        facts = describe(path)
        worst_path.setdefault(structure(facts["end"]), facts)
    groups = defaultdict(list)
    for row in failing(endpoints):
        groups[(structure(row["endpoint"]), row["class"])].append(row)
    body = []
    for (name, kind), members in sorted(groups.items(),
                                        key=lambda item: min(float(row["slack_ps"]) for row in item[1])):
        if any(row["endpoint"] not in after for row in members):
            raise SystemExit(f"an endpoint of {name} is missing after the swap")
        worst = min(float(row["slack_ps"]) for row in members)
        swapped_worst = min(after[row["endpoint"]] for row in members)
        still = sum(1 for row in members if row["endpoint"] in failed_after)
        facts = worst_path.get(name)
        body.append([f"``{name}``", kind, str(len(members)), f"{worst:+.1f}", f"{swapped_worst:+.1f}", str(still),
                     "" if facts is None else f"{facts['levels']} ({facts['buffers']})",
                     "" if facts is None else timing_text(facts)])
    return table("Failing register groups of the routed layout, SS, before and after the flavour swap",
                 ["register group", "class", "failing", "worst (ps)", "after swap (ps)", "failing after swap",
                  "levels (buffers)", "clock to Q / logic / skew (ps)"], body)


def peak_loop(folder):
    groups = defaultdict(list)
    for row in rows(folder / "peak_loop.tsv"):
        start = re.sub(r"\[.*", "", row["startpoint"].split("/")[0])
        groups[start].append(float(row["slack_ps"]))
    body = []
    for start, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        body.append([f"``{start}``", str(len(slacks)), str(sum(1 for slack in slacks if slack < 0)),
                     f"{min(slacks):+.1f}"])
    return body


def swap_line(folder):
    for line in summary(folder)["census"]:
        match = re.match(r"after the swap of (\d+) cells: worst max (\S+), total max (\S+), failing (\d+), "
                         r"worst min (\S+), total min (\S+)$", line)
        if match:
            return [float(word) for word in match.groups()]
    raise SystemExit(f"no swap line in {folder / 'summary.txt'}")


def share_line(folder):
    for line in summary(folder)["census"]:
        match = re.match(r"SLVT share (\S+)% now, (\S+)% with every cell", line)
        if match:
            return float(match.group(2))
    raise SystemExit(f"no share line in {folder / 'summary.txt'}")


def swap_table(folder):
    body = []
    for label, slow, fast in (("every cell on a failing path", "routed_SS", "routed_FF_swapped"),
                              ("the same after the twiddle and normalizer products are pipelined (modelled)",
                               "routed_SS_cut", "routed_FF_cut")):
        cells, worst, total, count, hold, _ = swap_line(folder / slow)
        fast_facts = swap_line(folder / fast)
        if fast_facts[0] != cells:
            raise SystemExit(f"{fast} swapped {fast_facts[0]:.0f} cells, {slow} {cells:.0f}")
        body.append([label, f"{cells:.0f}", f"{share_line(folder / slow):.1f}%", f"{worst:+.1f}",
                     f"{total / 1000:.2f}", f"{count:.0f}", f"{hold:+.1f}", f"{fast_facts[4]:+.1f}",
                     f"{fast_facts[5]:.1f}"])
    return table("Flavour swap to SLVT of the cells on failing paths, routed layout", [
        "swapped to SLVT", "cells", "SLVT share", "setup SS (ps)", "TNS SS (ns)", "failing SS", "hold SS (ps)",
        "hold FF (ps)", "hold TNS FF (ps)"], body)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    base = pathlib.Path(sys.argv[1])
    routed_ss, routed_ff, placed_fast, placed_slow = (base / name for name in
                                                      ("routed_SS", "routed_FF", "placed_740", "placed_841"))
    placed = {"740.74": placed_fast, "841.75": placed_slow}
    out = [f".. Generated by runs/speed_grade/tables.py from the sessions in {base}; made anew, never edited.\n"]

    figures = {"SS": summary(routed_ss), "FF": summary(routed_ff)}
    figures.update({period: summary(folder) for period, folder in placed.items()})
    body = []
    for name in ("SS", "FF"):
        body.append([f"routed 1.3 at 740.74 ps, {name}", f"{figures[name]['worst max']:+.1f}",
                     f"{figures[name]['total max'] / 1000:.2f}", str(figures[name]["failing"]),
                     f"{figures[name]['worst min']:+.1f}"])
    for period in placed:
        body.append([f"placed at {period} ps, SS", f"{figures[period]['worst max']:+.1f}",
                     f"{figures[period]['total max'] / 1000:.2f}", str(figures[period]["failing"]), "not timed"])
    out.append(table("Setup and hold in the functional mode", ["layout, corner", "worst setup (ps)", "TNS (ns)",
                                                                "failing endpoints", "worst hold (ps)"], body))

    ss = endpoint_rows(routed_ss / "endpoints.tsv")
    swapped = endpoint_rows(routed_ss / "endpoints_swapped.tsv")
    ff = endpoint_rows(routed_ff / "endpoints.tsv")
    body = []
    for name, endpoints in (("SS", ss), ("FF", ff), ("SS after the flavour swap", swapped)):
        both = sum(1 for row in rows((routed_ss if name != "FF" else routed_ff)
                                     / ("endpoints_swapped.tsv" if "swap" in name else "endpoints.tsv"))
                   if row["slack_ps"].startswith("-")) - len(failing(endpoints))
        body.append([name, str(len(endpoints)), str(len(failing(endpoints))), str(both)])
    out.append(table("Setup endpoints of the routed layout", ["corner", "endpoints", "failing",
                                                              "failing in a second path group"], body))
    out.append(by_unit_and_class(ss, "Failing endpoints of the routed layout by unit and class, SS"))
    if failing(ff):
        out.append(by_unit_and_class(ff, "Failing endpoints of the routed layout by unit and class, FF"))
    out.append(by_unit_and_class(swapped, "Failing endpoints after the flavour swap, SS"))
    out.append(histogram(ss, swapped, "Setup slack of every endpoint of the routed layout, SS"))
    out.append(table("Twenty worst setup paths of the routed layout, SS",
                     ["", "slack (ps)", "start", "end", "class", "levels (buffers)", "flavours",
                      "clock to Q / logic / skew (ps)", "slowest stage (ps)"],
                     worst_paths(routed_ss, ss, 20)))
    out.append(by_structure(routed_ss, ss, swapped))
    for name, folder in (("SS", routed_ss), ("FF", routed_ff)):
        out.append(table(f"Paths into the peak list registers, {name}",
                         ["start registers", "paths", "failing", "worst (ps)"], peak_loop(folder)))
    body = []
    for name, folder in (("SS", routed_ss), ("FF", routed_ff)):
        for row in rows(folder / "crossings.tsv"):
            body.append([f"{row['from']} to {row['to']}", name, row["paths"], f"{float(row['slack_ps']):+.1f}",
                         f"``{short(row['startpoint'])}``", f"``{short(row['endpoint'])}``"])
    out.append(table("Crossing bounds of one core period", ["bound", "corner", "endpoints", "worst (ps)", "start",
                                                             "end"], body))
    for period, placement in placed.items():
        endpoints = endpoint_rows(placement / "endpoints.tsv")
        if failing(endpoints):
            out.append(by_unit_and_class(endpoints, f"Failing endpoints of the placement at {period} ps by unit "
                                                    f"and class, SS on estimates"))
    out.append(swap_table(base))
    for name in ("routed_SS", "routed_FF_swapped", "routed_SS_cut", "routed_FF_cut"):
        out.append(f"{name}::\n\n" + "\n".join(f"   {line}" for line in summary(base / name)["census"]) + "\n")
    print("\n".join(out))


main()
