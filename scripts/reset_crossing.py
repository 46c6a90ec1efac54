#!/usr/bin/env python3
"""cfg_rst_n into mem_clk logic, on the synthesized netlist."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# cfg_clk and mem_clk are related, so a setting reaches mem_clk flops as a timed path, but cfg_rst_n clears it at
# any time. Every mem_clk flop that takes a flop cleared by cfg_rst_n is a synchronizer's first stage or is listed
# here. A qualifier is a mem_clk synchronizer of the cfg_clk domain reset, which must be present.
QUALIFIED = [
    {
        "from": ["u_cfg_regs.cfg_list_base*"],
        "to": ["u_desc_fetch.desc_ar_addr*"],
        "qualifier": "u_desc_fetch.u_cfg_running_sync",
        "reason": "LIST_BASE is taken only at a list start, which the synchronized cfg_rst_n holds off; the address "
                  "waits three cycles after the take and leaves only if the synchronized cfg_rst_n is still high, "
                  "and a read that it overlaps is dropped",
    },
    {
        "from": ["u_cfg_regs.cfg_display*"],
        "to": ["u_desc_fetch.shadow_display*"],
        "qualifier": "u_desc_fetch.u_cfg_running_sync",
        "reason": "DISP_SIZE and STOP_CUTOFF are taken at the last beat of a list read, which is dropped when the "
                  "synchronized cfg_rst_n falls before its shadow write",
    },
    {
        "from": ["u_cfg_regs.error_clear_q*"],
        "to": ["u_cfg_regs.clear_seen_q*", "u_cfg_regs.range_q*", "u_cfg_regs.overrun_q*", "u_cfg_regs.underrun_q*",
               "u_cfg_regs.list_read_q", "u_cfg_regs.late_list_q", "u_cfg_regs.line_read_q"],
        "qualifier": None,
        "reason": "each ERROR bit is cleared on its own, so a clear pulse cut by cfg_rst_n leaves every bit either "
                  "cleared or kept, and the write that made it has not been answered",
    },
]

RESET = "cfg_rst_n"
CLOCKS = ["pix_clk", "mem_clk", "cfg_clk", "cam_clk"]
DATA_PINS = {"D", "DE"}
CLOCK_PINS = {"CLK", "CLK_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}


def load(netlist, libs):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.ys")
        dump = os.path.join(folder, "netlist.json")
        with open(script, "w") as f:
            for lib in libs:
                f.write(f"read_liberty -lib {lib}\n")
            f.write(f"read_verilog {netlist}\n")
            f.write("hierarchy -top blanes_lcs\n")
            f.write("setattr -mod -unset keep_hierarchy *\n")
            f.write("flatten\n")
            f.write(f"write_json {dump}\n")
        subprocess.run(["yosys", "-q", "-s", script], check=True)
        with open(dump) as f:
            design = json.load(f)
    # Instance paths of the synchronizers, from the uniquified module names
    with open(netlist) as f:
        text = f.read()
    syncs = re.findall(r"^module \\lcs_sync\$blanes_lcs\.(\S+) ", text, re.MULTILINE)
    reset_syncs = re.findall(r"^module \\lcs_reset_sync\$blanes_lcs\.(\S+) ", text, re.MULTILINE)
    return design["modules"]["blanes_lcs"], syncs, reset_syncs


def register(cell_name):
    return cell_name.split("$", 1)[0]


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    top, syncs, reset_syncs = load(args.netlist, args.lib)
    cells = top["cells"]

    # Drivers of every bit
    driver = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    # Flops, clock gates and macros end a cone of logic
    flops = set()
    for name, cell in cells.items():
        pins = cell["connections"].keys()
        if CLOCK_PINS & pins or not cell["type"].startswith("sky130_fd_sc_hd__"):
            flops.add(name)
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = ("cell", name)

    def cone(bits, through_flops=False):
        """Ports and flops that reach these bits through logic."""
        seen = set()
        found = set()
        stack = [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            kind, name = driver[bit]
            if kind == "port":
                found.add(("port", name))
                continue
            if name in flops and not through_flops:
                found.add(("flop", name))
                continue
            cell = cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and not (name in flops and pin not in CLOCK_PINS):
                    stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))
        return found

    def pins_of(name, wanted):
        cell = cells[name]
        return [b for pin in wanted if pin in cell["connections"] for b in cell["connections"][pin]]

    # Clock and reset of every flop, the clock traced through buffers and the clock input of each gate
    domain = {}
    cleared = set()
    for name in flops:
        reached = cone(pins_of(name, CLOCK_PINS), through_flops=True)
        domain[name] = {port for kind, port in reached if kind == "port" and port in CLOCKS}
        if ("port", RESET) in cone(pins_of(name, ASYNC_PINS)):
            cleared.add(name)

    def matches(name, patterns):
        return any(fnmatch.fnmatchcase(name, p) for p in patterns)

    # Qualifiers: synchronizers on mem_clk whose input is the cfg_rst_n port or its reset synchronizer
    reset_flops = {n for n in cleared for path in reset_syncs if register(n).startswith(path + ".")}
    qualifiers = set()
    for path in syncs:
        stage1 = [n for n in flops if register(n).startswith(path + ".stage1")]
        for name in stage1:
            sources = cone(pins_of(name, DATA_PINS))
            if domain[name] == {"mem_clk"} and (("port", RESET) in sources or any(
                    kind == "flop" and flop in reset_flops for kind, flop in sources)):
                qualifiers.add(path)

    first_stages = {n for n in flops for path in syncs if register(n).startswith(path + ".stage1")}

    failures = {}
    listed = {}
    for name in sorted(flops):
        if domain[name] != {"mem_clk"} or name in first_stages:
            continue
        for kind, source in sorted(cone(pins_of(name, DATA_PINS))):
            if not (kind == "port" and source == RESET or kind == "flop" and source in cleared):
                continue
            entry = next((e for e in QUALIFIED
                          if matches(register(source), e["from"]) and matches(register(name), e["to"])), None)
            if entry is None:
                problem = "no synchronizer and not listed"
            elif entry["qualifier"] and entry["qualifier"] not in qualifiers:
                problem = f"{entry['qualifier']} is not a mem_clk synchronizer of the cfg_clk domain reset"
            else:
                key = (bus(register(source)), bus(register(name)), entry["qualifier"] or "accepted")
                listed[key] = listed.get(key, 0) + 1
                continue
            key = (bus(register(source)), bus(register(name)), problem)
            failures[key] = failures.get(key, 0) + 1

    print(f"reset crossing: {len(cleared)} flops cleared by {RESET}, "
          f"{len(qualifiers)} mem_clk synchronizers of it ({', '.join(sorted(qualifiers)) or 'none'})")
    print(f"reset crossing: {sum(listed.values())} listed paths into mem_clk flops, "
          f"{sum(failures.values())} unlisted")
    for (source, target, qualifier), count in sorted(listed.items()):
        print(f"  {source} -> {target} ({count} paths): listed, {qualifier}")
    for (source, target, problem), count in sorted(failures.items()):
        print(f"  {source} -> {target} ({count} paths): {problem}")
    print("reset crossing: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
