#!/usr/bin/env python3
"""Routed netlist for gate-level simulation: every cell on the kit's RVT models."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

try:
    with open(args.netlist) as source:
        text = source.read()
except OSError as error:
    sys.exit(f"sim_netlist: {error}")

# The kit ships behavioural models of the RVT cells only, and the LVT and SLVT cells have the
# same function and pins, so they simulate on the RVT model.
flavour = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL|R)\b")
counts = {"R": 0, "L": 0, "SL": 0}


def to_rvt(match):
    counts[match.group(2)] += 1
    return match.group(1) + "_R"


text = flavour.sub(to_rvt, text)
if not re.search(r"^module matapedia_frc\b", text, re.M):
    sys.exit(f"sim_netlist: no module matapedia_frc in {args.netlist}")
if sum(counts.values()) == 0:
    sys.exit(f"sim_netlist: no ASAP7 cells in {args.netlist}")

with open(args.output, "w") as target:
    target.write(text)
print("sim_netlist: cells R %d, L %d, SL %d -> %s" % (counts["R"], counts["L"], counts["SL"], args.output))
