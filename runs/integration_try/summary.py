#!/usr/bin/env python3
"""Figures of one try, with the checks that need several sessions.

Usage: summary.py OUT_DIR VIEWS_DIR
"""

import pathlib
import re
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import views as model_views  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODELS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = [
    ("lsi_tdata", r"lsi_tdata\["), ("lsi_tvalid", r"lsi_tvalid$"), ("lsi_tlast", r"lsi_tlast$"),
    ("lsi_tuser", r"lsi_tuser\["), ("lsi_tready", r"lsi_tready$"), ("spo_tdata", r"spo_tdata\["),
    ("spo_tvalid, spo_tlast", r"spo_t(valid|last)$"), ("spo_tready", r"spo_tready$"),
    ("cand_data", r"cand_data\["), ("cand_valid", r"cand_valid$"), ("cand_ready", r"cand_ready$"),
    ("vec_data", r"vec_data\["), ("vec_valid", r"vec_valid$"), ("vec_ready", r"vec_ready$"),
    ("ring_in_*", r"ring_in_"), ("ring_out_*", r"ring_out_"),
]

failed = []


def report(name, passed, detail):
    print(f"TRY {name} {'PASS' if passed else 'FAIL'} {detail}")
    if not passed:
        failed.append(name)


def result(path):
    """Lines of a session's result file, which must end on its end line."""
    if not path.is_file():
        raise ValueError(f"missing {path}")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ValueError(f"{path} ends before its end line")
    return lines[:-1]


def value(text):
    return None if text == "none" else float(text)


def ports(path):
    found = {}
    for words in result(path):
        if words[0] == "port":
            if len(words) != 5:
                raise ValueError(f"{path}: unparsed line {' '.join(words)}")
            found[words[1]] = (words[2], value(words[3]), value(words[4]))
    if not found:
        raise ValueError(f"{path}: no port")
    return found


def pair(values):
    setup, hold = values
    return f"{'-' if setup is None else f'{setup:.1f}'} / {'-' if hold is None else f'{hold:.1f}'}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def main():
    out = pathlib.Path(sys.argv[1])
    views = pathlib.Path(sys.argv[2])
    work = out / "views"

    # Files
    print("Files")
    rows = []
    for line in (work / "files.txt").read_text().splitlines():
        path, size, digest = line.rsplit(" ", 2)
        rows.append((pathlib.Path(path).name if pathlib.Path(path).parent == views else path, f"{int(size):,}", digest))
    table(("file", "bytes", "SHA-256"), rows)

    # Clock tree arcs of the models
    print("Clock tree arcs at a 20 ps edge, earliest to latest register (ps)")
    arcs = {}
    for line in (work / "tree_arcs.txt").read_text().splitlines():
        clock, corner, earliest, latest = line.split()
        arcs.setdefault(clock, {})[corner] = f"{earliest} to {latest}"
    table(("clock", *CORNERS), [(clock, *(row[corner] for corner in CORNERS)) for clock, row in arcs.items()])

    # The top
    budgets = {}
    for line in (work / "budgets.txt").read_text().splitlines():
        port, direction, clock, late, early = line.split()
        budgets[port] = (direction, clock, float(late), float(early))
    clocks = {line.split()[0]: [float(value) for value in line.split()[2:]]
              for line in (work / "clocks.txt").read_text().splitlines()}
    period, setup_uncertainty, hold_uncertainty = clocks["fab_clk"]
    tops = {}
    for corner in CORNERS:
        figures = {}
        for words in result(out / f"top_{corner}.txt"):
            figures.setdefault(words[0], []).append(words[1:])
        tops[corner] = figures
        log = (out / f"top_{corner}.log").read_text()
        errors = [line for line in log.splitlines() if line.startswith("[ERROR")]
        for line in errors:
            print(f"top_{corner}: {line}")
        congestion = re.search(r"Final congestion report:.*?^Total\s.*?(\d+)\s*$", log, re.S | re.M)
        if not congestion:
            report(f"global_route_{corner}", False, "no final congestion report in the log")
        else:
            overflow = int(congestion[1])
            report(f"global_route_{corner}", overflow == 0,
                   "overflow on no net" if overflow == 0 else f"total overflow {overflow}")
        routed = re.search(r"^TRY detailed_route PASS", log, re.M)
        if routed:
            counts = re.findall(r"Number of violations = (\d+)", log)
            report(f"route_violations_{corner}", bool(counts) and counts[-1] == "0",
                   f"the router's last count: {counts[-1] if counts else 'none in the log'}")

    def named(corner, key, first):
        for words in tops[corner].get(key, []):
            if words[0] == first:
                return dict(zip(words[1::2], words[2::2]))
        raise ValueError(f"top_{corner}: no line '{key} {first}'")

    lsi_budget = budgets["lsi_tdata[0]"][2]
    vec_budget = budgets["vec_data[0]"][2]
    rows = []
    for corner in CORNERS:
        lsi_setup = named(corner, "ideal", "lsi_setup")
        lsi_hold = named(corner, "ideal", "lsi_hold")
        vec_setup = named(corner, "ideal", "vec_setup")
        vec_hold = named(corner, "ideal", "vec_hold")
        needed = float(lsi_setup["needed_by"])
        held = float(lsi_hold["held_until"])
        valid = float(vec_setup["valid_after"])
        change = float(vec_hold["earliest_change"])
        rows.append((corner, f"{needed:.1f}", f"{held:.1f}", f"{valid:.1f}", f"{change:.1f}",
                     lsi_setup["edge"], lsi_setup["top_share"], vec_setup["top_share"]))
        report(f"input_setup_block_{corner}", needed - lsi_budget >= 0,
               f"lsi_tdata[0] needed by {needed:.1f} ps after the edge, so {lsi_budget:g} ps leaves {needed - lsi_budget:.1f} ps")
        report(f"input_hold_block_{corner}", -held >= 0, f"lsi_tdata[0] held until {held:.1f} ps, so a hold budget of 0 leaves {-held:.1f} ps")
        report(f"output_setup_block_{corner}", period - setup_uncertainty - vec_budget - valid >= 0,
               f"vec_data[0] valid {valid:.1f} ps after the edge, so {vec_budget:g} ps leaves {period - setup_uncertainty - vec_budget - valid:.1f} ps")
        report(f"output_hold_block_{corner}", change - hold_uncertainty >= 0,
               f"vec_data[0] changes {change:.1f} ps after the edge, {change - hold_uncertainty:.1f} ps after 0 plus {hold_uncertainty:g} ps")
    print("The two ports in the top with ideal clocks (ps)")
    table(("corner", "lsi_tdata[0] needed by", "held until", "vec_data[0] valid after", "earliest change",
           "data edge at pin", "u_lsi_flop share", "vec wire and setup"), rows)

    rows = []
    for corner in CORNERS:
        library = model_views.read_liberty(views / f"matapedia_frc_{MODELS[corner]}.lib")
        pins = model_views.liberty_pins(model_views.liberty_cell(library))
        arrival = named(corner, "clock_arrival", "fab_clk")
        latency = model_views.clock_tree_arcs(library, pins["fab_clk"], float(arrival["block_pin_edge"]))[1]
        block_pin = float(arrival["block_pin"])
        flop = float(arrival["lsi_flop"])
        tree = named(corner, "tree", "u_lsi_flop")
        rows.append((corner, f"{block_pin:.1f}", f"{latency:.1f}", f"{block_pin + latency:.1f}", f"{flop:.1f}",
                     f"{block_pin + latency - flop:.1f}", tree["delay_buffers"], tree["total"]))
    print("Clock tree of the top, propagated (ps)")
    table(("corner", "u_frc/fab_clk", "internal latency", "block's port registers", "u_lsi_flop/CLK",
           "flop ahead by", "delay buffers before u_lsi_flop", "tree buffers"), rows)

    rows = []
    for corner in CORNERS:
        lsi = named(corner, "propagated", "lsi")
        vec = named(corner, "propagated", "vec")
        rows.append((corner, lsi["setup"], lsi["hold"], vec["setup"], vec["hold"]))
    print("The two paths through the top's tree, slack (ps)")
    table(("corner", "u_lsi_flop to lsi_tdata[0] setup", "hold", "vec_data[0] to u_vec_flop setup", "hold"), rows)

    # Budgeted ports on the models and flat
    model = {corner: ports(out / f"model_ports_{corner}.txt") for corner in CORNERS}
    flat = {corner: ports(out / f"flat_{corner}.txt") for corner in CORNERS}
    missing = [port for port in budgets if any(port not in model[c] or port not in flat[c] for c in CORNERS)]
    report("port_results", not missing, f"{len(budgets)} budgeted ports in every session" if not missing
           else f"not in every session: {missing[:8]}")
    with open(out / "ports.txt", "w") as stream:
        stream.write("port direction budget " + " ".join(f"model_{c}_setup model_{c}_hold" for c in CORNERS)
                     + " " + " ".join(f"flat_{c}_setup flat_{c}_hold" for c in CORNERS) + "\n")
        for port in sorted(budgets):
            cells = [f"{'-' if v is None else f'{v:.1f}'}" for c in CORNERS for v in model[c][port][1:]]
            cells += [f"{'-' if v is None else f'{v:.1f}'}" for c in CORNERS for v in flat[c][port][1:]]
            stream.write(f"{port} {budgets[port][0]} {budgets[port][2]:g} {' '.join(cells)}\n")
    short = []
    untimed = []
    for port in sorted(budgets):
        if model["SS"][port][1] is None:
            untimed.append(port)
            continue
        for corner in CORNERS:
            for source, values in (("model", model[corner][port]), ("flat", flat[corner][port])):
                if any(v is not None and v < 0 for v in values[1:]):
                    short.append(f"{port} leaves {pair(values[1:])} ps setup / hold margin on the {source} timing at {corner}")
    report("budget", not short, f"every timed port holds its budget at every corner, on the models and flat"
           if not short else "; ".join(short[:10]))
    print(f"ports without arcs in the slow model: {', '.join(untimed) if untimed else 'none'}")
    print()

    rows = []
    for group, pattern in GROUPS:
        members = [port for port in budgets if re.match(pattern, port) and model["SS"][port][1] is not None]
        if not members:
            continue

        def worst(source, corner, index):
            values = [source[corner][port][index] for port in members if source[corner][port][index] is not None]
            return min(values) if values else None

        cells = [pair((worst(model, c, 1), worst(model, c, 2))) for c in CORNERS]
        flat_pair = f"{worst(flat, 'SS', 1):.1f}, {worst(flat, 'FF', 2):.1f}"
        rows.append((f"{group} ({len(members)} timed)" if len(members) > 1 else group, *cells, flat_pair))
    print("Worst port of each group, setup / hold margin on the models, and flat SS setup, FF hold (ps)")
    table(("ports", "SS model", "TT model", "FF model", "flat SS setup, FF hold"), rows)

    # Models against flat timing
    rows = []
    for corner in CORNERS:
        differences = {"setup": [], "hold": []}
        for port, (direction, setup, hold) in model[corner].items():
            flat_setup, flat_hold = flat[corner][port][1:]
            if budgets[port][1] != "fab_clk" or setup is None or flat_setup is None:
                continue
            differences["setup"].append(setup - flat_setup)
            differences["hold"].append(hold - flat_hold)
        rows.append((corner, f"{min(differences['setup']):.1f} to {max(differences['setup']):.1f}",
                     f"{min(differences['hold']):.1f} to {max(differences['hold']):.1f}"))
    print("Model margin less flat slack on the fab_clk ports (ps)")
    table(("corner", "setup", "hold"), rows)

    # lsi_tdata bits
    buffers = {}
    for words in result(out / "flat_SS.txt"):
        if words[0] == "lsi":
            buffers[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
    bits = []
    for bit in range(128):
        port = f"lsi_tdata[{bit}]"
        margin = model["SS"][port][1]
        if margin is not None:
            if port not in buffers:
                raise ValueError(f"flat_SS.txt: no path detail of {port}")
            bits.append((bit, margin, *buffers[port]))
    print(f"lsi_tdata margin left by the slow model, {len(bits)} timed bits (ps)")
    for start in range(0, 128, 8):
        print("  " + "  ".join(f"[{bit}] {margin:.1f}" for bit, margin, *_ in bits if start <= bit < start + 8))
    worst_bit = min(bits, key=lambda row: row[1])
    bit_zero = next(row for row in bits if row[0] == 0)
    worst_name = "bit 0 itself" if worst_bit[0] == 0 else f"lsi_tdata[{worst_bit[0]}] {worst_bit[1]:.1f} ps"
    print(f"lsi_tdata[0] {bit_zero[1]:.1f} ps, worst {worst_name}, "
          f"mean {statistics.mean(row[1] for row in bits):.1f} ps")
    for bit, margin, count, delay, path in sorted({bit_zero, worst_bit}):
        print(f"lsi_tdata[{bit}]: {count} added buffers, {delay:.1f} ps of a {path:.1f} ps pin-to-register path at SS")
    rows = []
    for count in sorted({row[2] for row in bits}):
        members = [row for row in bits if row[2] == count]
        margins = [row[1] for row in members]
        delays = [row[3] for row in members]
        rows.append((count, len(members), f"{min(margins):.1f} to {max(margins):.1f}", f"{min(delays):.1f} to {max(delays):.1f}"))
    print()
    table(("added buffers", "bits", "margin left by the slow model", "their delay at SS"), rows)

    # Whole block, flat
    rows = []
    for corner in CORNERS:
        worst = {words[1]: words[2:] for words in result(out / f"flat_{corner}.txt") if words[0] == "worst"}
        rows.append((corner, f"{float(worst['max'][0]):.1f}", worst["max"][2], f"{float(worst['min'][0]):.1f}", worst["min"][2]))
    print("Flat timing of the whole block with the hand-off SDC (ps)")
    table(("corner", "worst setup", "at", "worst hold", "at"), rows)

    rows = []
    for corner in CORNERS:
        for words in result(out / f"flat_{corner}.txt"):
            if words[0] == "sink":
                rows.append((corner, words[1], words[2], words[3], words[4]))
    print("Flat clock arrival at the three earliest and the latest clock pins of each budget clock (ps)")
    table(("corner", "clock", "clock pins", "arrival", "pin"), rows)

    # What the timer said of the hand-off SDC
    for corner in CORNERS:
        log = (out / f"flat_{corner}.log").read_text().splitlines()
        errors = [line for line in log if line.startswith("Error")]
        warnings = [line for line in log if line.startswith("Warning")]
        own = [line for line in warnings if "matapedia_frc" in line or ".spef" in line]
        report(f"flat_log_{corner}", not errors, f"{len(errors)} errors, {len(warnings) - len(own)} warnings on the kit's "
               f"Liberty, {len(own)} on the views" + "".join(f"; {line}" for line in errors[:5]))
        for line in own:
            print(f"flat_{corner}: {line}")
    print()

    print(f"summary: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError, IndexError, StopIteration) as error:
        print(f"TRY summary FAIL {type(error).__name__}: {error}")
        sys.exit(1)
