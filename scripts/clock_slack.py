#!/usr/bin/env python3
"""Worst setup and hold slack of each clock, per mode and corner, from a signoff run's timing tables.

    python3 scripts/clock_slack.py build/signoff/full

An endpoint belongs to the clock of its register (the sink rows) or, for an
output port, to the clock of its output delay. Other endpoints (gating and
max-delay checks on cell pins) are shown as "other". A table without slack
rows stops the script.
"""
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CLOCKS = ("pix_clk", "mem_clk", "cfg_clk", "cam_clk", "other")


def clock_slacks(table):
    sinks = {}
    ports = {}
    worst = {}
    rows = [line.rstrip("\n").split("\t") for line in table.open()]
    for row in rows:
        if row[0] == "sink":
            sinks[row[2].rsplit("/", 1)[0]] = row[1]
        elif row[0] == "sdc" and row[1] == "set_output_delay":
            clock = next(field for field in row if field.startswith("clocks:"))[7:]
            ports[row[-1].removeprefix("ports:")] = clock
    for row in rows:
        if row[0] != "slack":
            continue
        kind = "setup" if row[1] == "max" else "hold"
        endpoint = row[5]
        clock = ports.get(endpoint) or sinks.get(endpoint.rsplit("/", 1)[0]) or "other"
        value = float(row[4])
        key = (clock, kind)
        worst[key] = min(worst.get(key, value), value)
    if not worst:
        raise SystemExit(f"{table}: no slack rows")
    return worst


def main():
    run = Path(sys.argv[1])
    print(f"{'mode':6} {'corner':14} " + " ".join(f"{clock + ' setup':>14} {clock + ' hold':>13}" for clock in CLOCKS))
    for mode in MODES:
        for corner in CORNERS:
            worst = clock_slacks(run / "timing" / mode / corner / "sta.tsv")
            cells = []
            for clock in CLOCKS:
                for kind in ("setup", "hold"):
                    value = worst.get((clock, kind))
                    cells.append(f"{value:+.3f}" if value is not None else "none")
            print(f"{mode:6} {corner:14} " + " ".join(f"{cell:>14}" if index % 2 == 0 else f"{cell:>13}" for index, cell in enumerate(cells)))


if __name__ == "__main__":
    main()
