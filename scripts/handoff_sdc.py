#!/usr/bin/env python3
# Hand-off SDC of one mode: the committed constraints with the port budgets on
# ideal port clocks whose latencies are numbers from the final clock trees

import argparse
import re
import sys
from pathlib import Path

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$")
AT_MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
PORT_DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)(?:\s+(-max|-min))?\s+([0-9.]+)\s+(\S.*?)\s*$")
TREE_BUILT = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
                        r"(\s+set_propagated_clock \[all_clocks\])\n\}$", re.M)
COLUMNS = ["clock", "period", "rise", "fall", "setup_uncertainty", "hold_uncertainty", "mean", "early", "late", "reference"]


class HandoffError(Exception):
    pass


def read_arrival(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise HandoffError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise HandoffError(f"{path}: unreadable line '{line}'")
        row = dict(zip(COLUMNS, fields))
        for key in COLUMNS[1:-1]:
            row[key] = float(row[key])
        rows[row["clock"]] = row
    if not rows:
        raise HandoffError(f"{path}: no clock")
    return rows


def port_clock_block(mode, corners, clocks):
    lines = [
        "# Port clock arrival",
        "# The port budgets count from the clock at the block's registers. The",
        "# delays below add to each budget the arrival of the clock's rising edge at",
        "# one register near the mean of its tree, early for -min and late for -max,",
        "# derates included, as the final layout gives it at the corner named in",
        "# blanes_lcs_corner. Set that variable before reading this file.",
        "set port_clock_arrival {",
    ]
    for pvt, table in corners:
        lines.append(f"  {pvt} {{")
        for clock in clocks:
            if clock not in table:
                raise HandoffError(f"{pvt}: no arrival for {clock}")
            row = table[clock]
            lines.append(f"    {clock} {{{row['early']:.4f} {row['late']:.4f}}}")
        lines.append("  }")
    lines += [
        "}",
        "if {![info exists ::blanes_lcs_corner] || ![dict exists $port_clock_arrival $::blanes_lcs_corner]} {",
        f'  error "blanes_lcs_{mode}.sdc: set blanes_lcs_corner to one of [dict keys $port_clock_arrival]"',
        "}",
        "set early {}",
        "set late {}",
        "dict for {clock times} [dict get $port_clock_arrival $::blanes_lcs_corner] {",
        "  dict set early $clock [lindex $times 0]",
        "  dict set late $clock [lindex $times 1]",
        "}",
    ]
    return lines


def port_delay(line):
    # An input arrives the clock's arrival after its budget, and an output is
    # captured at the clock's arrival, so the input adds it and the output takes
    # it off. A delay without -min or -max stands for both.
    match = PORT_DELAY.match(line)
    if not match:
        raise HandoffError(f"unexpected port delay: '{line.strip()}'")
    indent, direction, variable, side, budget, ports = match.groups()
    sign = "+" if direction == "input" else "-"
    lines = []
    for bound, arrival in (("-max", "late"), ("-min", "early")):
        if side in (None, bound):
            lines.append(f"{indent}set_{direction}_delay -clock ${variable} {bound} "
                         f"[expr {{{budget} {sign} [dict get ${arrival} ${variable}]}}] {ports}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the committed SDC of the mode")
    parser.add_argument("--arrival", nargs="+", required=True, metavar="PVT=TABLE",
                        help="clock arrival table of each corner, from flow/scripts/7_clock_arrival.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = []
    for item in args.arrival:
        pvt, _, path = item.partition("=")
        if not path:
            raise HandoffError(f"--arrival {item}: expected PVT=TABLE")
        corners.append((pvt, read_arrival(path)))

    # The views are of the final layout, whose clock trees are built, so the
    # clocks are propagated without the flow's switch
    text, built = TREE_BUILT.subn("set_propagated_clock [all_clocks]", Path(args.sdc).read_text())
    if built != 1:
        raise HandoffError(f"{args.sdc}: expected one switch to propagated clocks, found {built}")
    source = text.splitlines()
    clocks = []
    for line in source:
        for clock in AT_MEAN_ARRIVAL.findall(line):
            if clock not in clocks:
                clocks.append(clock)
    if not clocks:
        raise HandoffError(f"{args.sdc}: no at_mean_arrival, nothing to replace")

    output = [f"# Generated by scripts/handoff_sdc.py from {args.sdc} and the clock trees of the final layout; do not edit"]
    sourced = 0
    for line in source:
        if SIGNOFF_SOURCE.match(line):
            output += port_clock_block(args.mode, corners, clocks)
            sourced += 1
            continue
        if "{*}$" in line:
            output += port_delay(line)
            continue
        output.append(AT_MEAN_ARRIVAL.sub(lambda match: match.group(1), line))
    if sourced != 1:
        raise HandoffError(f"{args.sdc}: expected one source of the port-budget procedure, found {sourced}")

    text = "\n".join(output) + "\n"
    for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built"):
        if word in text:
            raise HandoffError(f"{args.sdc}: '{word}' is left in the hand-off SDC")
    Path(args.out).write_text(text)
    print(f"handoff_sdc: {args.out}, port clocks {' '.join(clocks)} at {' '.join(pvt for pvt, _ in corners)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HandoffError, OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        sys.exit(1)
