#!/usr/bin/env python3
"""Copy of a routed netlist with one memory clock gate forced open in shift, a bad input for the
scan shift check: its enable or test enable tied high, or its enable taken from a macro pin."""

import argparse
import re
import sys
from pathlib import Path

TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
FORCED_NET = "forced_memory_gate_high"


class ForceError(Exception):
    pass


def statement(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^\s*(ICG\w+)\s+(\\{escaped}\s|{escaped}\s*\()", text, re.M)
    if not match:
        raise ForceError(f"no clock gate {name} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        raise ForceError(f"{name}: unterminated instance")
    return match.start(), end + 2


def gated_net(body):
    match = re.search(r"\.GCLK\(\s*([^()\s]+)\s*\)", body)
    if not match:
        raise ForceError("the gate has no GCLK connection")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist")
    parser.add_argument("--out", required=True, type=Path, help="netlist copy to write")
    parser.add_argument("--gate", default="u_peaks.u_table.u_peak_ram0.u_clock_gate.u_cell",
                        help="instance of the memory clock gate")
    parser.add_argument("--pin", default="ENA", choices=["ENA", "SE"], help="gate pin to tie high")
    parser.add_argument("--follow", metavar="MACRO_PIN",
                        help="drive ENA from the net on this pin of the gated macro instead")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
        start, end = statement(text, args.gate)
        body = text[start:end]

        # The gate must drive a memory clock pin directly, or the copy would not test the check.
        clock = re.escape(gated_net(body))
        macro = re.search(rf"^\s*fake\w+\s+\S+\s*\([^;]*\.\w*clk\(\s*{clock}\s*\)[^;]*;", text, re.M)
        if not macro:
            raise ForceError(f"{args.gate} drives no memory clock pin")

        # Following the macro's own enable gives the enable that ~test_se stuck at 1 leaves.
        if args.follow:
            if args.pin != "ENA":
                raise ForceError("--follow drives ENA only")
            source = re.search(rf"\.{re.escape(args.follow)}\(\s*([^()\s]+)\s*\)", macro.group(0))
            if not source:
                raise ForceError(f"the gated macro has no {args.follow} connection")
            net = source.group(1)
            tie = ""
        else:
            net = FORCED_NET
            tie = f" wire {FORCED_NET};\n {TIE_HIGH} forced_memory_gate_tie (.H({FORCED_NET}));\n"

        forced, count = re.subn(rf"\.{args.pin}\(\s*[^()]*?\s*\)", f".{args.pin}({net})", body)
        if count != 1:
            raise ForceError(f"{args.gate} has {count} {args.pin} connections")
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text[:start] + tie + forced + text[end:])
    except (ForceError, OSError) as error:
        print(f"error: {error}")
        return 1
    print(f"{args.out}: {args.gate}/{args.pin} " + (f"driven by {net} from the macro's {args.follow}"
                                                    if args.follow else "tied high"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
