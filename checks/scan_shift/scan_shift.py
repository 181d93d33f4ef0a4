#!/usr/bin/env python3
"""Inputs of the scan shift run: the chain list held to the stitched netlist, the bench's
chain and memory clock headers, and the kit's cell models in every threshold flavour."""

import argparse
import re
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
PORT_COUNT = 8
PLL_MASTER = "frc_pll"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FIRST_STAGE = re.compile(r"\.first_stage\$")
SYNCHRONIZER_STAGE = re.compile(r"\.(first|second)_stage\$")
RESET_STAGE = re.compile(r"\.chain(\[\d+\])?\$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z_][A-Za-z0-9_]*)\"?\s*\)\s*\{")
LIBERTY_PIN = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z_][A-Za-z0-9_]*)\"?\s*\)\s*\{")
CLOCK_ATTRIBUTE = re.compile(r"\bclock\s*:\s*true\s*;")


class CheckError(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: malformed chain line")
            chains.append({"index": int(fields[1]), "root": fields[2], "length": int(fields[3]),
                           "registers": []})
        elif not chains:
            raise CheckError(f"{path}:{number}: register before the first chain line")
        else:
            chains[-1]["registers"].append(line)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def scan_registers(netlist_text):
    """Scan registers of the netlist; any other flop must be a synchronizer stage."""
    registers = {}
    for master, name in INSTANCE.findall(netlist_text):
        name = name.lstrip("\\")
        if master.startswith("SDF"):
            registers[name] = master
        elif master.startswith("DFFASRHQN"):
            if not RESET_STAGE.search(name):
                raise CheckError(f"{name} ({master}) is neither a scan register "
                                 "nor a reset synchronizer stage")
        elif master.startswith(("DFF", "DHL", "DLL")):
            if not SYNCHRONIZER_STAGE.search(name):
                raise CheckError(f"{name} ({master}) is neither a scan register "
                                 "nor a synchronizer stage")
    return registers


def validate(chains, registers):
    if len(chains) > PORT_COUNT:
        raise CheckError(f"{len(chains)} chains for {PORT_COUNT} scan ports")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise CheckError("chains are not numbered 0 upwards")
    seen = {}
    for chain in chains:
        index = chain["index"]
        if len(chain["registers"]) != chain["length"] or chain["length"] == 0:
            raise CheckError(f"chain {index}: {len(chain['registers'])} registers listed, "
                             f"{chain['length']} declared")
        for name in chain["registers"]:
            if name in seen:
                raise CheckError(f"{name} is on chains {seen[name]} and {index}")
            seen[name] = index
            if name not in registers:
                raise CheckError(f"chain {index}: {name} is not a scan register of the netlist")
            if FIRST_STAGE.search(name):
                raise CheckError(f"chain {index}: synchronizer stage {name} is on a chain")
    missing = sorted(set(registers) - set(seen))
    if missing:
        raise CheckError(f"{len(missing)} scan registers are on no chain, first {missing[0]}")


# Liberty groups
def group_body(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise CheckError("unbalanced braces in a Liberty group")


def own_attributes(body):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "", body)
        if stripped == body:
            return body
        body = stripped


def liberty_clock_pins(paths):
    clocks = {}
    for path in paths:
        text = path.read_text()
        cells = list(LIBERTY_CELL.finditer(text))
        if not cells:
            raise CheckError(f"{path}: no cell")
        for cell in cells:
            body = group_body(text, cell.end())
            pins = [pin.group(1) for pin in LIBERTY_PIN.finditer(body)
                    if CLOCK_ATTRIBUTE.search(own_attributes(group_body(body, pin.end())))]
            if not pins:
                raise CheckError(f"{path}: cell {cell.group(1)} has no clock pin")
            clocks[cell.group(1)] = pins
    return clocks


def memory_clock_pins(netlist_text, clocks):
    """Clock pins of every memory macro in the netlist, each of which must be on a net"""
    pins = []
    unconnected = []
    macros = 0
    for match in INSTANCE.finditer(netlist_text):
        master, name = match.groups()
        if master in ("module", PLL_MASTER) or STANDARD_CELL.search(master):
            continue
        name = name.lstrip("\\")
        if master not in clocks:
            raise CheckError(f"macro {name} ({master}) has no Liberty among the memories'")
        macros += 1
        end = netlist_text.find(");", match.end())
        connections = dict(CONNECTION.findall(netlist_text[match.end():end]))
        for pin in clocks[master]:
            net = connections.get(pin, "")
            if net and not re.match(r"^\d*'[bBhH]", net):
                pins.append((name, pin))
            else:
                unconnected.append(f"{name}/{pin}")

    expected = len(pins) + len(unconnected)
    if expected == 0:
        raise CheckError("the netlist has no memory clock pin")
    if unconnected:
        raise CheckError(f"{len(pins)} memory clock pins found on nets, {expected} on the netlist's "
                         f"{macros} macros, first unconnected {unconnected[0]}")
    return pins, macros


def reference(name):
    return f"dut.{name}" if SIMPLE_NAME.match(name) else f"dut.\\{name} "


def write_chain_header(chains, path):
    lengths = [chain["length"] for chain in chains]
    lines = [
        "// Chain lengths and register probes, from the stitch's chain list",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int LONGEST = {max(lengths)};",
        "logic chain_state [CHAIN_COUNT][LONGEST];",
    ]
    for chain in chains:
        for position, name in enumerate(chain["registers"]):
            lines.append(f"assign chain_state[{chain['index']}][{position}] = "
                         f"{reference(name)}.QN;")
    path.write_text("\n".join(lines) + "\n")


def write_memory_header(pins, path):
    lines = [
        "// Memory clock pins, from the netlist's macros and their Liberty clock pins",
        f"localparam int MEMORY_CLOCK_COUNT = {len(pins)};",
        "localparam string MEMORY_CLOCK_NAME [MEMORY_CLOCK_COUNT] = '{",
        ",\n".join(f'  "{name}/{pin}"' for name, pin in pins),
        "};",
        "logic memory_clock [MEMORY_CLOCK_COUNT];",
    ]
    for index, (name, pin) in enumerate(pins):
        lines.append(f"assign memory_clock[{index}] = {reference(name)}.{pin};")
    path.write_text("\n".join(lines) + "\n")


# The platform ships its models for the R flavour only. The other flavours have the same
# function, so the models are copied under their names; the primitives are guarded by macros
# and are defined once.
def write_cells(kit_dir, path):
    texts = []
    for name in KIT_MODELS:
        source = kit_dir / name
        if not source.is_file():
            raise CheckError(f"missing cell models {source}")
        texts.append(source.read_text())
    kit = "\n".join(texts)
    parts = ["// The kit's cell models in every threshold flavour\n"]
    for flavour in FLAVOURS:
        parts.append(kit.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    path.write_text("\n".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="stitched netlist (Verilog)")
    parser.add_argument("--chains", required=True, type=Path, help="chain list of the stitch")
    parser.add_argument("--work", required=True, type=Path, help="folder for the run's inputs")
    parser.add_argument("--flow-home", required=True, type=Path)
    parser.add_argument("--memory-libs", required=True, type=Path, nargs="+",
                        help="Liberty files of the memory macros")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.chains, *args.memory_libs):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        chains = read_chains(args.chains)
        netlist_text = args.netlist.read_text()
        registers = scan_registers(netlist_text)
        if not registers:
            raise CheckError(f"{args.netlist} has no scan registers")
        if not re.search(r"^\s*frc_pll\s+u_pll\s*\(", netlist_text, re.M):
            raise CheckError(f"{args.netlist} has no u_pll")
        validate(chains, registers)
        memory_pins, macros = memory_clock_pins(netlist_text, liberty_clock_pins(args.memory_libs))

        args.work.mkdir(parents=True, exist_ok=True)
        write_cells(args.flow_home / "platforms" / "asap7" / "verilog" / "stdcell",
                    args.work / "cells.v")
        write_chain_header(chains, args.work / "scan_chains.svh")
        write_memory_header(memory_pins, args.work / "memory_clocks.svh")
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    print(f"netlist {args.netlist}, chains {args.chains}")
    print(f"{len(chains)} chains, {len(registers)} scan registers, lengths "
          + " ".join(str(chain["length"]) for chain in chains))
    kinds = {}
    for _, pin in memory_pins:
        kinds[pin] = kinds.get(pin, 0) + 1
    print(f"{len(memory_pins)} memory clock pins on {macros} macros ("
          + ", ".join(f"{count} {pin}" for pin, count in sorted(kinds.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
