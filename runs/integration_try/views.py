#!/usr/bin/env python3
"""Checks of the hand-off views as files, and the inputs of the try's timing sessions.

Usage: views.py VIEWS_DIR OUT_DIR [PARASITICS_DIR]
"""

import fnmatch
import hashlib
import os
import pathlib
import re
import sys
import tomllib

DESIGN = "matapedia_frc"
CORNERS = {"slow": ("SS", 0.63, 100.0), "typical": ("TT", 0.70, 25.0), "fast": ("FF", 0.77, 0.0)}
CLOCK_EDGE = 20.0
OUTPUT_LOAD = 4.0
ARC_PIN = ("fab_clk", "vec_data[0]")
TREE_CLOCKS = ("fab_clk", "ring_clk")

failed = []


def report(name, passed, detail):
    print(f"TRY {name} {'PASS' if passed else 'FAIL'} {detail}")
    if not passed:
        failed.append(name)


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# LEF abstract
def read_lef(path):
    pins = {}
    size = None
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                       "CLASS", "MACRO", "SYMMETRY", "ORIGIN", "SITE"):
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif key == "OBS":
                state = "obstruction"
            elif key == "END" and len(words) == 2:
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
        elif state in ("pin", "port"):
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key in ("SHAPE",) or key.startswith("ANTENNA"):
                continue
            elif key == "PORT":
                state = "port"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and state == "port":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif key == "END" and state == "port" and len(words) == 1:
                state = "pin"
            elif key == "END" and state == "pin" and len(words) == 2:
                state = "top"
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
        elif state == "obstruction":
            if key in ("LAYER", "RECT"):
                continue
            if key == "END" and len(words) == 1:
                state = "top"
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if size is None or not pins or state != "top":
        raise ValueError(f"{path}: no complete macro read")
    return size, pins


# Netlist ports
def read_netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif ports and re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
                break
    if not ports:
        raise ValueError(f"{path}: no port of module {DESIGN}")
    return ports


# Liberty
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = path.read_text()
    tokens = [token for token in TOKEN.findall(text)
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    if sum(map(len, TOKEN.findall(text))) != len(text):
        raise ValueError(f"{path}: characters that no token takes")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def statements(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                take("(")
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: unparsed statement at '{name} {tokens[position]}'")

    root = Group("file", [])
    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    statements(library)
    take("}")
    if position != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    root.groups.append(library)
    return library


def liberty_cell(library):
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"library {library.args[0]}: no single cell {DESIGN}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.args[0]] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_value(library, table, point):
    """Value of a Liberty table at point, a dict of template variable to value, linear in each."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    values = [numbers(row) for row in table.attributes["values"][0]]
    if table.args[0] == "scalar":
        return values[0][0]
    template = templates[table.args[0]]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        key = f"index_{index}"
        source = table.attributes if key in table.attributes else template.attributes
        axes.append((numbers(source[key][0][0]), point[variable]))

    def along(axis, wanted):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, value in enumerate(axis) if value >= wanted), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (wanted - axis[lower]) / (axis[upper] - axis[lower])

    if len(axes) == 1:
        lower, upper, share = along(*axes[0])
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return row[lower] + share * (row[upper] - row[lower])
    low1, high1, share1 = along(*axes[0])
    low2, high2, share2 = along(*axes[1])
    near = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    far = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return near + share1 * (far - near)


def clock_tree_arcs(library, pin, edge=CLOCK_EDGE):
    arcs = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            table = timing.find("cell_rise")
            if len(table) != 1:
                raise ValueError(f"{pin.args[0]}: {kind} has no cell_rise table")
            arcs[kind] = table_value(library, table[0], {"input_net_transition": edge})
    if len(arcs) != 2:
        raise ValueError(f"{pin.args[0]}: clock tree path arcs missing")
    return arcs["min_clock_tree_path"], arcs["max_clock_tree_path"]


def clock_to_output(library, pins, clock, output):
    pin = pins[output]
    load = OUTPUT_LOAD + float(pin.attributes.get("capacitance", "0"))
    point = {"input_net_transition": CLOCK_EDGE, "total_output_net_capacitance": load}
    delays = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
            continue
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.find(kind):
                delays.append(table_value(library, table, point))
    if not delays:
        raise ValueError(f"no arc from {clock} to {output}")
    return min(delays), max(delays)


# Hand-off SDC
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
                "set_case_analysis", "set_timing_derate", "set_load", "set_input_transition",
                "set_clock_transition", "set_driving_cell", "set_min_delay", "set_multicycle_path"}


def read_sdc(path):
    commands = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = pending.split()
        if words[0] not in SDC_COMMANDS:
            raise ValueError(f"{path}:{number}: unparsed line '{pending.strip()}'")
        commands.append(pending.strip())
        pending = ""
    if pending:
        raise ValueError(f"{path}: ends inside a command")
    clocks = {}
    budgets = {}
    references = 0
    registers = set()
    for command in commands:
        references += command.count("[get_pins")
        words = command.split()
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_(ports|pins) \{(\S+)\}\]$", command)
            if not match:
                raise ValueError(f"{path}: unparsed clock '{command}'")
            clocks[match[1]] = {"period": float(match[2]), "source": match[4], "kind": match[3]}
        elif words[0] == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", command)
            if not match or match[3] not in clocks:
                raise ValueError(f"{path}: unparsed uncertainty '{command}'")
            clocks[match[3]][match[1]] = float(match[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]"
                             r"( -min| -max)?( -add_delay)?"
                             r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise ValueError(f"{path}: unparsed port delay '{command}'")
            direction, value, clock, bound, _, reference, port = match.groups()
            if reference:
                registers.add(reference)
            entry = budgets.setdefault(port, {"direction": direction, "clock": clock})
            for side in ([bound.strip()[1:]] if bound else ["min", "max"]):
                entry[side] = float(value)
    return commands, clocks, budgets, references, registers


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    views = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    extraction = pathlib.Path(sys.argv[3]) if len(sys.argv) == 4 else None
    out.mkdir(parents=True, exist_ok=True)
    repository = pathlib.Path(__file__).resolve().parents[2]
    origin = tuple(float(value) for value in os.environ["TRY_ORIGIN"].split())
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    # Files
    names = [f"{DESIGN}.lef", *(f"{DESIGN}_{corner}.lib" for corner in CORNERS), f"{DESIGN}.v",
             f"{DESIGN}.sdc", f"{DESIGN}.gds", *(f"{DESIGN}_{corner}.spef" for corner in CORNERS)]
    files = [views / name for name in names]
    if extraction:
        files += [extraction / f"{corner}.spef" for corner, _, _ in CORNERS.values()]
    sums = {}
    with open(out / "files.txt", "w") as table:
        for path in files:
            if path.is_file() and path.stat().st_size > 0:
                sums[path] = sha(path)
                table.write(f"{path} {path.stat().st_size} {sums[path]}\n")
                print(f"file {path} {path.stat().st_size:,} bytes sha256 {sums[path]}")
            else:
                print(f"file {path} missing or empty")
    report("files", len(sums) == len(files), f"{len(sums)} of {len(files)}")
    if len(sums) != len(files):
        return 1

    # Pins
    size, lef_pins = read_lef(views / f"{DESIGN}.lef")
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    print(f"abstract {size[0]} x {size[1]} um, {len(signals)} signal pins")

    def compare(label, other):
        missing = sorted(set(signals) - set(other))
        extra = sorted(set(other) - set(signals))
        differ = sorted(name for name in set(signals) & set(other) if signals[name] != other[name])
        passed = not (missing or extra or differ)
        detail = (f"the same {len(signals)} names and directions" if passed else
                  f"not in {label}: {missing}, only in {label}: {extra}, direction differs: {differ}")
        report(f"pins {label} against LEF:", passed, detail)

    compare("netlist", read_netlist_ports(views / f"{DESIGN}.v"))
    libraries = {}
    for corner, (tag, voltage, temperature) in CORNERS.items():
        library = read_liberty(views / f"{DESIGN}_{corner}.lib")
        libraries[corner] = library
        pins = liberty_pins(liberty_cell(library))
        compare(f"{corner} Liberty", {name: pin.attributes.get("direction", "").upper()
                                      for name, pin in pins.items()})

    # Corners and supplies of the models
    found = []
    right = True
    for corner, (tag, voltage, temperature) in CORNERS.items():
        library = libraries[corner]
        nominal = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
        supplies = {args[0]: float(args[1]) for args in library.attributes.get("voltage_map", [])}
        right &= abs(nominal[0] - voltage) < 1e-6 and abs(nominal[1] - temperature) < 1e-6
        found.append(f"{tag} {nominal[0]:.2f} V {nominal[1]:g} C (VDD_PLL at {supplies.get('VDD_PLL')} V)")
    report("corners", right, ", ".join(found))

    # Pins on the kit's tracks at the try's origin
    tracks = {}
    for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines():
        words = line.split()
        if len(words) == 10 and words[0] == "make_tracks":
            tracks[words[1]] = dict(zip(words[2::2], map(float, words[3::2])))
    off = []
    for name, pin in sorted(lef_pins.items()):
        if name not in signals:
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer == "M5":
                value, offset, pitch = origin[0] + (x0 + x1) / 2, tracks["M5"]["-x_offset"], tracks["M5"]["-x_pitch"]
            elif layer == "M6":
                value, offset, pitch = origin[1] + (y0 + y1) / 2, tracks["M6"]["-y_offset"], tracks["M6"]["-y_pitch"]
            else:
                off.append(f"{name} on {layer}, not on M5 or M6")
                continue
            steps = (value - offset) / pitch
            if abs(steps - round(steps)) * pitch > 0.0005:
                below = offset + pitch * int(steps)
                off.append(f"{name} at {value:.3f} lies between the {layer} tracks at {below:.3f} and {below + pitch:.3f}")
    report("tracks", not off, "every M5 and M6 pin on the kit's tracks" if not off else "; ".join(off))

    supplies = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            supplies[name] = f"{name} in {len(pin['shapes'])} shapes on {', '.join(layers)}"
    report("supplies", all(net in supplies for net in ("VDD", "VSS", "VDD_PLL")), "; ".join(supplies[net] for net in sorted(supplies)))

    # Hand-off SDC and budgets
    commands, clocks, budgets, references, registers = read_sdc(views / f"{DESIGN}.sdc")
    report("sdc", True, f"{len(commands)} commands read, {references} references to internal pins, "
           f"port delays against {len(registers)} registers inside the block")
    budgeted = {port: entry for port, entry in budgets.items() if entry.get("max", 0) > 0}
    config = tomllib.loads((repository / "signoff" / "matapedia_frc.toml").read_text())
    wrong = []
    for port, entry in sorted(budgeted.items()):
        key = f"{entry['direction']}_ns"
        rules = [rule for rule in config.get("timing", {}).get("port", [])
                 if fnmatch.fnmatchcase(port, rule["name"]) and key in rule]
        expected = [round(value * 1000, 3) for value in rules[0][key]] if len(rules) == 1 else None
        if expected != [entry.get("min"), entry.get("max")]:
            wrong.append(f"{port} {entry.get('min')}/{entry.get('max')} ps against {expected}")
    report("budgets", not wrong and budgeted,
           f"{len(budgeted)} budgeted ports, each as the sign-off configuration gives it" if not wrong else "; ".join(wrong[:8]))
    with open(out / "budgets.txt", "w") as table:
        for port, entry in sorted(budgeted.items()):
            table.write(f"{port} {entry['direction']} {entry['clock']} {entry['max']:g} {entry['min']:g}\n")
    with open(out / "clocks.txt", "w") as table:
        for name in sorted({entry["clock"] for entry in budgeted.values()}):
            clock = clocks[name]
            if clock["kind"] != "ports":
                raise ValueError(f"budget clock {name} is not on a port")
            table.write(f"{name} {clock['source']} {clock['period']:g} {clock['setup']:g} {clock['hold']:g}\n")

    # Parasitics
    parasitics = {sums[views / f"{DESIGN}_{corner}.spef"] for corner in CORNERS}
    print(f"views' SPEF: {'one file for all three corners' if len(parasitics) == 1 else 'three different files'}")
    if extraction:
        extracted = {sums[extraction / f"{tag}.spef"] for tag, _, _ in CORNERS.values()}
        print(f"extraction: {'one file for all three corners' if len(extracted) == 1 else 'three different files'}")

    # Clock tree arcs
    with open(out / "tree_arcs.txt", "w") as table:
        for clock in TREE_CLOCKS:
            row = []
            for corner, (tag, _, _) in CORNERS.items():
                earliest, latest = clock_tree_arcs(libraries[corner], liberty_pins(liberty_cell(libraries[corner]))[clock])
                table.write(f"{clock} {tag} {earliest:.1f} {latest:.1f}\n")
                row.append(f"{tag} {earliest:.1f} to {latest:.1f}")
            print(f"clock tree arcs {clock} at a {CLOCK_EDGE:g} ps edge: {', '.join(row)} ps")

    # Clock to output of each model
    # Each corner's model comes from a session of its own, so a fast model written with the slow
    # libraries loaded would show here as a clock-to-output no faster than the typical one.
    clock, output = ARC_PIN
    arcs = {}
    for corner, (tag, _, _) in CORNERS.items():
        pins = liberty_pins(liberty_cell(libraries[corner]))
        arcs[tag] = clock_to_output(libraries[corner], pins, clock, output)
    ordered = all(arcs["FF"][side] < arcs["TT"][side] < arcs["SS"][side] for side in (0, 1))
    report("clock_to_output", ordered, f"{output} from {clock} at {CLOCK_EDGE:g} ps and {OUTPUT_LOAD:g} fF, "
           + ", ".join(f"{tag} {early:.1f} to {late:.1f} ps" for tag, (early, late) in arcs.items()))

    # Wrapper of the model
    ports = sorted(signals)
    buses = {}
    for name in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        buses.setdefault(base, {"direction": signals[name].lower(), "bits": []})["bits"].append(bit)
    lines = [f"module frc_try_model ({', '.join(sorted(buses))});"]
    for base, bus in sorted(buses.items()):
        width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"][0] is not None else ""
        lines.append(f"  {bus['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {DESIGN} u_frc ({connections});", "endmodule", ""]
    (out / "frc_try_model.v").write_text("\n".join(lines))

    print(f"views check: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError, IndexError) as error:
        print(f"TRY views_check FAIL {type(error).__name__}: {error}")
        sys.exit(1)
