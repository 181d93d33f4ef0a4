#!/usr/bin/env python3
"""Shift timing of the registers behind the inferred clock gates, from a sign-off output folder"""

import argparse
import collections
import re
import sys
from pathlib import Path

INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "GCLK", "QN", "Q", "H", "L"}


class ReadError(Exception):
    pass


def read_netlist(path):
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master == "module":
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    if not instances:
        raise ReadError(f"{path}: no instances")
    return instances, loads


def gated_registers(instances, loads):
    """Register behind each inferred gate, through the buffers of its clock tree"""
    gates = sorted(name for name, (master, _) in instances.items()
                   if master.startswith("ICG") and INFERRED_GATE.match(name))
    gated = {}
    for gate in gates:
        nets = [instances[gate][1]["GCLK"]]
        while nets:
            for name, pin in loads[nets.pop()]:
                master, pins = instances[name]
                if master.startswith("BUF") and pin == "A":
                    nets.append(pins["Y"])
                elif master.startswith(("SDF", "DFF")) and pin == "CLK":
                    gated[name] = gate
                else:
                    raise ReadError(f"{gate} reaches {name}/{pin} ({master})")
    return gates, gated


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append([])
        elif chains and len(fields) == 1:
            chains[-1].append(fields[0])
        else:
            raise ReadError(f"{path}: unparsed line {line!r}")
    if not chains:
        raise ReadError(f"{path}: no chains")
    return chains


def read_facts(path):
    registers = {}
    checks = collections.defaultdict(dict)
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "register":
            registers[fields[1]] = {"macro": fields[2] == "1", "clocked": fields[4] == "1"}
        elif fields[0] == "slack":
            checks[(fields[5], fields[6])][fields[2]] = float(fields[4])
        elif fields[0] == "end":
            ended = True
    if not ended or not registers or not checks:
        raise ReadError(f"{path}: incomplete")
    return registers, checks


def report_paths(path):
    text = path.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            capture = block.partition("data arrival time")[2].partition("data required time")[0]
            gates = re.findall(r"(clockgate\$_\d+)/GCLK", capture)
            paths.append((start.group(1), end.group(1), float(slack.group(1)), gates))
    if not paths:
        raise ReadError(f"{path}: no paths")
    return paths


def owner(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder (layout/ and timing/)")
    parser.add_argument("--chains", required=True, type=Path, help="chain list of the stitch")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    try:
        netlist = args.signoff / "layout" / "final.v"
        instances, loads = read_netlist(netlist)
        gates, gated = gated_registers(instances, loads)
        if not gates or not gated:
            raise ReadError(f"{netlist}: no register behind an inferred clock gate")
        chains = read_chains(args.chains)
        scan = {name for chain in chains for name in chain}
        missing = sorted(scan - set(instances))
        if missing:
            raise ReadError(f"{missing[0]} of the chain list is not in {netlist}")
        print(f"netlist {netlist}")
        print(f"{len(gates)} inferred clock gates, {len(gated)} registers behind them")
        print(f"{len(scan)} scan registers on {len(chains)} chains, "
              f"{len(scan & set(gated))} behind an inferred gate")

        corners = {}
        shortfalls = []
        for corner in args.corners:
            folder = args.signoff / "timing" / "shift" / corner
            registers, checks = read_facts(folder / "sta.tsv")
            corners[corner] = (folder, registers, checks)

        # hops across a bank's edge
        hops = {"into": [], "out of": []}
        unchecked = 0
        for index, chain in enumerate(chains):
            for position in range(1, len(chain)):
                before, after = chain[position - 1], chain[position]
                key = (after + "/SI", before + "/QN")
                if any({"setup", "hold"} - set(checks.get(key, {})) for _, _, checks in corners.values()):
                    unchecked += 1
                    continue
                hold = min(checks[key]["hold"] for _, _, checks in corners.values())
                hop = (hold, index, position, before, after)
                if after in gated and before not in gated:
                    hops["into"].append(hop)
                if before in gated and after not in gated:
                    hops["out of"].append(hop)
        hop_count = sum(len(chain) - 1 for chain in chains)
        print(f"{hop_count - unchecked} of {hop_count} scan hops with a setup and a hold check "
              "at every corner")
        if unchecked:
            shortfalls.append(f"{unchecked} scan hops without a setup and a hold check")

        for corner, (folder, registers, checks) in corners.items():
            print(f"\ncorner {corner}: {folder}")
            held = re.search(r"^set_case_analysis 1 \[get_ports \{?test_se\}?\]",
                             (folder / "effective.sdc").read_text(), re.M)
            print(f"test_se {'held at 1' if held else 'not held at 1'} in effective.sdc")
            if not held:
                shortfalls.append(f"{corner}: test_se is not held at 1")
            pins = [pin for pin, register in registers.items() if not register["macro"]]
            clocked = {owner(pin) for pin in pins if registers[pin]["clocked"]}
            macro_pins = [pin for pin, register in registers.items() if register["macro"]]
            macros_clocked = sum(registers[pin]["clocked"] for pin in macro_pins)
            print(f"register clock pins: {len(clocked)} of {len(pins)} clocked ({len(clocked & scan)} scan), "
                  f"macro clock pins {macros_clocked} of {len(macro_pins)} clocked")
            roles = collections.defaultdict(set)
            for (end, _), found in checks.items():
                for role in found:
                    roles[owner(end)].add(role)
            timed = {name for name in clocked if {"setup", "hold"} <= roles[name]}
            print(f"registers with a setup and a hold check: {len(timed)}, of which scan {len(timed & scan)} "
                  f"of {len(scan)} and gated {len(timed & set(gated))} of {len(gated)}")
            untimed = sorted((set(gated) | scan) - timed)
            if untimed:
                shortfalls.append(f"{corner}: {len(untimed)} gated or scan registers without a clocked setup "
                                  f"and hold check, first {untimed[0]}")

            for role in ("setup", "hold"):
                ending = sorted((found[role], end, start) for (end, start), found in checks.items()
                                if role in found and owner(end) in gated)
                shown = [("", ending[0])]
                if "/" not in ending[0][2]:
                    shown.append((" from a register", next(check for check in ending if "/" in check[2])))
                for launch, (slack, end, start) in shown:
                    print(f"worst {role} at a gated register{launch}: {slack:.4f} ns, {start} -> {end} "
                          f"({gated[owner(end)]})")
            for kind, found in hops.items():
                if not found:
                    print(f"no hop {kind} a gated bank")
                    continue
                _, index, position, before, after = min(found)
                check = checks[(after + "/SI", before + "/QN")]
                bank = gated.get(after if kind == "into" else before)
                print(f"hop {kind} {bank}: chain {index} registers {position - 1} to {position}, "
                      f"{before} -> {after}, setup {check['setup']:.4f} ns, hold {check['hold']:.4f} ns")
            for role in ("setup", "hold"):
                for start, end, slack, through in report_paths(folder / f"{role}.rpt"):
                    if end in gated:
                        print(f"{role}.rpt: {start} -> {end}, {slack:.4f} ns, capture clock through "
                              f"{', '.join(through) or 'no inferred gate'}")
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"error: {error}")
        return 1
    for shortfall in shortfalls:
        print(f"error: {shortfall}")
    print(f"shift timing of the gated registers: {'FAIL' if shortfalls else 'PASS'}")
    return 1 if shortfalls else 0


if __name__ == "__main__":
    sys.exit(main())
