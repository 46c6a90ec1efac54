#!/usr/bin/env python3
# Four-state simulation of a blanes_lcs netlist in function mode

import argparse
import re
import time
from pathlib import Path

import netlist_sim
from netlist_sim import SimError

BENCH = netlist_sim.ROOT / "tb" / "netlist_four_state_tb.sv"

# Control outputs, by the clock that samples them
# These are the outputs that a neighbour acts on in every cycle: every valid,
# ready and acknowledge, and the AXI4-Lite response codes, which the interface
# page defines in every cycle. Addresses, data words, IDs, burst fields, pixels
# and cam_out are payload, which may stay unknown while its valid is low.
CONTROL = {
    "mem_clk": ["m_axi_arvalid", "m_axi_rready", "stop_ack"],
    "cfg_clk": ["s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"],
    "pix_clk": ["blend_valid"],
}

# Payload that must be known whenever its valid is high
PAYLOAD = {
    "m_axi_arvalid": ["m_axi_arid", "m_axi_araddr", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"],
    "s_axil_rvalid": ["s_axil_rdata"],
}
PIPES = 4
PIXEL_BITS = 33

# The resets are asserted at time 0 and reach every flop through a few unit
# delays, so the first rising edge of each clock is not checked. Every later
# edge is, in reset and after each release, because the interface page also
# defines the readies and valids while a domain is in reset.
SKIPPED_EDGES = 1

# Every release must be followed by this many checked edges of each clock
EDGES_AFTER_RELEASE = 16

# Releases the bench makes, in order: all four together, each domain after a
# reset of its own while the others run, then each domain in turn while the
# domains after it are still held
RELEASES = (["release all"] + [f"release {domain}" for domain in ("mem", "cfg", "pix", "cam")] * 2)

SCAN_OUT = re.compile(r"\boutput\s*\[\s*(\d+)\s*:\s*0\s*\]\s*scan_out\b")


def known(value):
    return not any(bit in "xXzZ" for bit in value)


def scan_ports(netlist):
    # The bench's scan ports follow the netlist, whose chain count may be
    # older or newer than the RTL's.
    with open(netlist) as handle:
        for line in handle:
            match = SCAN_OUT.search(line)
            if match:
                return int(match.group(1)) + 1
    raise SimError(f"{netlist} has no scan_out vector")


def check(trace):
    phase = "in reset from time 0"
    releases = []
    edges = {clock: 0 for clock in CONTROL}
    checked = {clock: 0 for clock in CONTROL}
    unknown = {}
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] in ("reset", "release"):
            when = float(words[2])
            if words[0] == "reset":
                phase = f"in reset of {words[1]} from {when:.3f} ns"
                continue
            phase = f"after release of {words[1]} at {when:.3f} ns"
            if 1 <= len(releases) <= 4:
                phase += ", reset alone, the others running"
            elif len(releases) >= 5 and words[1] != "cam":
                phase += ", the domains after it still held"
            releases.append({"name": f"release {words[1]}", "phase": phase,
                             "checked": {clock: 0 for clock in CONTROL}, "unknown": 0})
            continue
        clock, when = words[0], float(words[1])
        if clock not in CONTROL:
            continue
        edges[clock] += 1
        if edges[clock] <= SKIPPED_EDGES:
            continue
        checked[clock] += 1
        values = dict(word.split("=", 1) for word in words[2:])
        current = releases[-1] if releases and releases[-1]["phase"] == phase else None
        if current:
            current["checked"][clock] += 1
        bad = [port for port in CONTROL[clock] if not known(values[port])]
        for valid, fields in PAYLOAD.items():
            if valid in values and values[valid] == "1":
                bad += [field for field in fields if not known(values[field])]
        if clock == "pix_clk":
            for pipe in range(PIPES):
                valid = values["blend_valid"][PIPES - 1 - pipe]
                high = len(values["blend_pixel"]) - PIXEL_BITS * pipe
                pixel = values["blend_pixel"][high - PIXEL_BITS:high]
                if valid == "1" and not known(pixel):
                    bad.append(f"blend_pixel of pipe {pipe}")
        if current and bad:
            current["unknown"] += 1
        for port in bad:
            entry = unknown.setdefault(port, {"count": 0, "first": when, "phase": phase, "value": None})
            entry["count"] += 1
            if entry["value"] is None:
                entry["value"] = values.get(port, "")
    names = [release["name"] for release in releases]
    if names != RELEASES:
        raise SimError(f"{trace} gives the releases {names}, expected {RELEASES}")
    for release in releases:
        short = [clock for clock, count in release["checked"].items() if count < EDGES_AFTER_RELEASE]
        if short:
            raise SimError(f"{trace}: {release['phase']} has fewer than {EDGES_AFTER_RELEASE} checked edges "
                           f"of {', '.join(short)}")
    return edges, checked, unknown, releases


# SRAM chip selects
# Each macro's csb0 (write) and csb1 (read) come from enables that reset to 0
# in the pix domain, so while that domain is held in reset every macro must
# be deselected (csb 1), and at every checked pix_clk edge each select must
# be known. The edge of a reset's assertion and the one after it are not
# checked, since the reset reaches the enable flops through a few unit delays.
SELECT_SETTLE_EDGES = 2
SRAMS = 8


def check_selects(trace):
    held = True
    since = 0
    pix_edges = 0
    held_edges = 0
    known_edges = 0
    problems = []
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] == "reset" and words[1] in ("pix", "all"):
            held = True
            since = 0
            continue
        if words[0] == "release" and words[1] in ("pix", "all"):
            held = False
            continue
        if words[0] != "sram_select":
            continue
        when = float(words[1])
        values = dict(word.split("=", 1) for word in words[2:])
        for pin in ("csb0", "csb1"):
            if len(values.get(pin, "")) != SRAMS:
                raise SimError(f"{trace}: unparsed SRAM select line '{line}'")
        pix_edges += 1
        since += 1
        if pix_edges <= SKIPPED_EDGES or since <= SELECT_SETTLE_EDGES:
            continue
        known_edges += 1
        for pin in ("csb0", "csb1"):
            value = values[pin]
            if not known(value):
                problems.append(f"{pin}={value} unknown at {when:.3f} ns")
            elif held and value != "1" * SRAMS:
                problems.append(f"{pin}={value} selects a macro at {when:.3f} ns with the pix domain in reset")
        if held:
            held_edges += 1
    if held_edges == 0 or known_edges == 0:
        raise SimError(f"{trace} has no checked SRAM select samples")
    return pix_edges, held_edges, known_edges, problems


def corrupt(source, port, folder):
    # The flop behind the port loses its reset, so it starts unknown.
    netlist = netlist_sim.Netlist(source)
    netlist.connect(netlist_sim.default_cells())
    net = port
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            raise SimError(f"no flop drives {port}")
        inst, pin = driver
        cell = netlist.cells[inst.cell]
        if cell.repeater:
            net = netlist.net(inst, cell.repeater[0])
            continue
        break
    reset = next((pin for pin in ("RESET_B", "SET_B") if pin in inst.pins), None)
    if reset is None:
        raise SimError(f"{port} is driven by {inst.name} ({inst.cell}), which has no reset pin")
    target = Path(folder) / "corrupt.v"
    netlist_sim.rewrite_pin(source, target, inst, reset, "1'b1")
    print(f"four-state: corrupted copy {target}: {inst.name} pin {reset} tied to 1'b1")
    return target


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a blanes_lcs netlist")
    parser.add_argument("netlist", help="gate-level netlist of blanes_lcs")
    parser.add_argument("--out", default=str(netlist_sim.BUILD / "four_state"), help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--corrupt", nargs="?", const="s_axil_rresp[1]", metavar="PORT",
                        help="run on a copy in which the flop driving PORT has no reset, which must fail")
    parser.add_argument("--corrupt-select", action="store_true",
                        help="hold pipe 0's even SRAM write select at 0 in the bench, which must fail")
    parser.add_argument("--corrupt-release", choices=("mem", "cfg", "pix", "cam"), metavar="DOMAIN",
                        help="drive X instead of 1 on DOMAIN's reset port at its release alone, which must fail")
    args = parser.parse_args()

    started = time.monotonic()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(args.netlist)
    if not source.is_file():
        raise SimError(f"netlist {source} not found")
    if args.corrupt:
        source = corrupt(source, args.corrupt, folder)

    ports = scan_ports(source)
    image, compile_seconds = netlist_sim.compile_netlist(folder, source, BENCH, "netlist_four_state_tb", args.timeout,
                                                         {"SCAN_PORTS": ports})
    trace = folder / "outputs.txt"
    trace.unlink(missing_ok=True)
    arguments = [f"+trace={trace}"]
    if args.corrupt_release:
        arguments.append(f"+bad_release={args.corrupt_release}")
        print(f"four-state: {args.corrupt_release} reset port driven to X at its release alone")
    if args.corrupt_select:
        arguments.append("+bad_select")
        print("four-state: pipe 0's even SRAM csb0 held at 0 by the bench")
    log, run_seconds = netlist_sim.simulate(folder, image, arguments, args.timeout)
    if "FOUR-STATE DONE" not in log.read_text():
        raise SimError(f"the run did not finish, see {log}")

    edges, checked, unknown, releases = check(trace)
    select_edges, select_held, select_known, select_problems = check_selects(trace)
    print(f"four-state: {ports} scan ports in the netlist")
    for clock in CONTROL:
        print(f"four-state: {clock} {edges[clock]} edges, {checked[clock]} checked: {', '.join(CONTROL[clock])}")
    for release in releases:
        counts = ", ".join(f"{count} {clock}" for clock, count in release["checked"].items())
        verdict = f"{release['unknown']} with an unknown output" if release["unknown"] else "all known"
        print(f"four-state: {release['phase']}: {counts} edges, {verdict}")
    print(f"four-state: SRAM selects at {select_edges} pix_clk edges, {select_known} checked known, "
          f"{select_held} of them with the pix domain in reset and all {SRAMS} macros required deselected: "
          f"{len(select_problems)} misses")
    for problem in select_problems[:10]:
        print(f"four-state: SRAM select {problem}")
    print(f"four-state: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    if unknown or select_problems:
        for port, entry in sorted(unknown.items(), key=lambda item: item[1]["first"]):
            print(f"four-state: {port} unknown at {entry['count']} edges, first at {entry['first']:.3f} ns "
                  f"({entry['phase']}), value {entry['value']}")
        print("FOUR-STATE FAIL")
        return 1
    print("FOUR-STATE PASS")
    return 0


if __name__ == "__main__":
    netlist_sim.verdict(main, "four-state", "FOUR-STATE")
