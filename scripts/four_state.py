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
# page defines in every cycle. Addresses, data words, IDs, burst fields and
# pixels are payload, which may stay unknown while its valid is low. cam_out
# has a check of its own.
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

# The longest reset path is pix_rst_n through the port synchronizer,
# pix_hold_n and a reset copy to the pipe flops, four flops of one unit delay
# each. The resets are asserted at time 0 and every clock's first edge comes
# at 5 ns or later, so no edge is skipped.
RESET_ACT_NS = 4.0

# Every release must be followed by this many checked edges of each clock
EDGES_AFTER_RELEASE = 16

# Releases the bench makes, in order: all four together, each domain after a
# reset of its own while the others run, then each domain in turn while the
# domains after it are still held. Out of reset the bench programs a 16 by 2
# display and a layer list and answers the list and line reads.
RELEASES = (["release all"] + [f"release {domain}" for domain in ("mem", "cfg", "pix", "cam")] * 2)

DOMAINS = ("pix", "mem", "cfg", "cam")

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


def check_ports(trace, bad_release):
    # The bench logs its reset ports after every change, and each must show
    # the reset or release that the line before it announced.
    expected = {domain: "0" for domain in DOMAINS}
    last_reset = "all"
    changes = 0
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] == "reset":
            last_reset = words[1]
            for domain in (DOMAINS if words[1] == "all" else [words[1]]):
                expected[domain] = "0"
        elif words[0] == "release":
            for domain in (DOMAINS if words[1] == "all" else [words[1]]):
                expected[domain] = "x" if domain == bad_release == last_reset else "1"
        elif words[0] == "ports":
            seen = dict(word.split("=", 1) for word in words[2:])
            changes += 1
            if any(seen.get(domain) != expected[domain] for domain in DOMAINS):
                raise SimError(f"{trace}: reset ports at {words[1]} ns are {' '.join(words[2:])}, "
                               f"expected {expected}")
    if changes == 0:
        raise SimError(f"{trace} logs no reset ports")


def check(trace):
    phase = "in reset from time 0"
    releases = []
    edges = {clock: 0 for clock in CONTROL}
    active = {port: 0 for ports in CONTROL.values() for port in ports}
    unknown = {}
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] in ("reset", "release"):
            when = float(words[2])
            if words[0] == "reset":
                if when > 0:
                    phase = f"in reset of {words[1]} from {when:.3f} ns"
                continue
            phase = f"after release of {words[1]} at {when:.3f} ns"
            if 1 <= len(releases) <= 4:
                phase += ", reset alone, the others running"
            elif len(releases) >= 5 and words[1] != "cam":
                phase += ", the domains after it still held"
            releases.append({"name": f"release {words[1]}", "phase": phase,
                             "checked": {clock: 0 for clock in CONTROL}, "unknown": 0,
                             "requests": 0, "valid": 0})
            continue
        clock, when = words[0], float(words[1])
        if clock not in CONTROL:
            continue
        edges[clock] += 1
        if edges[clock] == 1 and when <= RESET_ACT_NS:
            raise SimError(f"{trace}: the first {clock} edge at {when:.3f} ns comes before the reset has acted")
        values = dict(word.split("=", 1) for word in words[2:])
        current = releases[-1] if releases and releases[-1]["phase"] == phase else None
        if current:
            current["checked"][clock] += 1
            if clock == "mem_clk":
                current["requests"] += values["m_axi_arvalid"] == "1" and values["m_axi_arready"] == "1"
            if clock == "pix_clk":
                current["valid"] += "1" in values["blend_valid"]
        bad = [port for port in CONTROL[clock] if not known(values[port])]
        for port in CONTROL[clock]:
            active[port] += "1" in values[port]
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
    return edges, active, unknown, releases


# Read path
# Random inputs alone would almost never set CTRL.ENABLE, so the run must
# show list and line bursts taken and returned, and pixels sent.
def check_reach(trace):
    counts = {"list requests": 0, "line requests": 0, "beats": 0, "list bursts": 0, "line bursts": 0,
              "lists made": 0, "valid edges": 0, "transfers": 0}
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] == "list":
            counts["lists made"] += 1
            continue
        if words[0] not in ("mem_clk", "pix_clk"):
            continue
        values = dict(word.split("=", 1) for word in words[2:])
        if words[0] == "mem_clk":
            if values["m_axi_arvalid"] == "1" and values["m_axi_arready"] == "1":
                counts["list requests" if values["m_axi_arid"] == "1" else "line requests"] += 1
            if values["m_axi_rvalid"] == "1" and values["m_axi_rready"] == "1":
                counts["beats"] += 1
                if values["m_axi_rlast"] == "1":
                    counts["list bursts" if values["m_axi_rid"] == "1" else "line bursts"] += 1
            continue
        valid, ready = values["blend_valid"], values["blend_ready"]
        if len(valid) != PIPES or len(ready) != PIPES:
            raise SimError(f"{trace}: unparsed pix_clk line at {words[1]} ns")
        counts["valid edges"] += "1" in valid
        counts["transfers"] += sum(v == "1" and r == "1" for v, r in zip(valid, ready))
    misses = [f"no {name}" for name in ("list requests", "line requests", "list bursts", "line bursts",
                                        "valid edges", "transfers") if counts[name] == 0]
    return counts, misses


# SRAM chip selects
# Each macro's csb0 (write) and csb1 (read) come from enables that reset to 0
# in the pix domain, so while that domain is held in reset every macro must
# be deselected (csb 1), and at every pix_clk edge each select must be known.
# An edge within RESET_ACT_NS of an assertion may still see the last access,
# so there the selects need only be known.
SRAMS = 8


def domain_events(trace, domain, kind):
    # The sample lines of one kind and the releases of one domain, each with
    # that domain's reset state: held, and the time of its last assertion
    held = True
    asserted = 0.0
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] == "reset" and words[1] in (domain, "all"):
            held = True
            asserted = float(words[2])
        elif words[0] == "release" and words[1] in (domain, "all"):
            held = False
            yield "release", float(words[2]), words[1], held, asserted
        elif words[0] == kind:
            yield "sample", float(words[1]), dict(word.split("=", 1) for word in words[2:]), held, asserted


def check_selects(trace):
    pix_edges = 0
    held_edges = 0
    selected_edges = 0
    problems = []
    for event, when, values, held, asserted in domain_events(trace, "pix", "sram_select"):
        if event == "release":
            continue
        for pin in ("csb0", "csb1"):
            if len(values.get(pin, "")) != SRAMS:
                raise SimError(f"{trace}: unparsed SRAM select line at {when:.3f} ns")
        pix_edges += 1
        selected_edges += "0" in values["csb0"] + values["csb1"]
        in_reset = held and when > asserted + RESET_ACT_NS
        for pin in ("csb0", "csb1"):
            value = values[pin]
            if not known(value):
                problems.append(f"{pin}={value} unknown at {when:.3f} ns")
            elif in_reset and value != "1" * SRAMS:
                problems.append(f"{pin}={value} selects a macro at {when:.3f} ns with the pix domain in reset")
        if in_reset:
            held_edges += 1
    if held_edges == 0 or pix_edges == 0:
        raise SimError(f"{trace} has no checked SRAM select samples")
    return pix_edges, held_edges, selected_edges, problems


# Camera pass-through
# The release passes the two flops of the cam reset synchronizer, so the west
# stage first takes cam_in at the third rising edge after it and cam_out
# carries that word after the fifth. Sampled just before each edge, cam_out
# is 0 in reset and at the first five edges after a release, and from the
# sixth on it equals cam_in sampled three edges earlier.
CAM_BITS = 144
CAM_FILL_EDGES = 5
CAM_LATENCY = 3


def check_cam(trace):
    since = 0
    history = []
    edges = 0
    zero_edges = 0
    releases = []
    unknown = []
    wrong = []
    for event, when, values, held, asserted in domain_events(trace, "cam", "cam_clk"):
        if event == "release":
            since = 0
            history = []
            releases.append({"at": when, "name": values, "fill": 0, "data": 0})
            continue
        if len(values.get("cam_in", "")) != CAM_BITS or len(values.get("cam_out", "")) != CAM_BITS:
            raise SimError(f"{trace}: unparsed cam line at {when:.3f} ns")
        edges += 1
        seen = values["cam_out"]
        expected = None
        if held:
            if when > asserted + RESET_ACT_NS:
                expected = "0" * CAM_BITS
                zero_edges += 1
        else:
            since += 1
            history.append(values["cam_in"])
            if since <= CAM_FILL_EDGES:
                expected = "0" * CAM_BITS
                releases[-1]["fill"] += 1
            else:
                expected = history[since - 1 - CAM_LATENCY]
                releases[-1]["data"] += 1
        if not known(seen):
            unknown.append((when, seen))
        elif expected is not None and seen != expected:
            wrong.append((when, seen, expected))
    for release in releases:
        if release["data"] < EDGES_AFTER_RELEASE:
            raise SimError(f"{trace}: the cam release at {release['at']:.3f} ns has fewer than "
                           f"{EDGES_AFTER_RELEASE} checked edges with data")
    if zero_edges == 0 or not releases:
        raise SimError(f"{trace} has no checked cam_out samples")
    return edges, zero_edges, releases, unknown, wrong


def flop_behind(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            raise SimError(f"no flop drives {net}")
        inst, pin = driver
        cell = netlist.cells[inst.cell]
        if not cell.repeater:
            return inst
        net = netlist.net(inst, cell.repeater[0])


def corrupt(source, port, folder):
    # The flop behind the port loses its reset, so it starts unknown.
    netlist = netlist_sim.Netlist(source)
    netlist.connect(netlist_sim.default_cells())
    inst = flop_behind(netlist, port)
    reset = next((pin for pin in ("RESET_B", "SET_B") if pin in inst.pins), None)
    if reset is None:
        raise SimError(f"{port} is driven by {inst.name} ({inst.cell}), which has no reset pin")
    target = Path(folder) / "corrupt.v"
    netlist_sim.rewrite_pin(source, target, inst, reset, "1'b1")
    print(f"four-state: corrupted copy {target}: {inst.name} pin {reset} tied to 1'b1")
    return target


def corrupt_cam(source, folder):
    # The middle stage of cam_out[0] takes X instead of the west stage's bit.
    netlist = netlist_sim.Netlist(source)
    netlist.connect(netlist_sim.default_cells())
    east = flop_behind(netlist, "cam_out[0]")
    middle = flop_behind(netlist, netlist.net(east, "D"))
    if "stage_middle" not in middle.name:
        raise SimError(f"cam_out[0] has {middle.name} two flops back, not a middle stage")
    target = Path(folder) / "corrupt.v"
    netlist_sim.rewrite_pin(source, target, middle, "D", "1'bx")
    print(f"four-state: corrupted copy {target}: {middle.name} pin D tied to 1'bx")
    return target


# Inputs the bench can drive to X in place of their stimulus
X_INPUTS = ("m_axi_arready", "m_axi_rvalid", "m_axi_rid", "m_axi_rdata", "m_axi_rresp", "m_axi_rlast",
            "stop_req", "scan_in", "s_axil_awvalid", "s_axil_wvalid", "s_axil_bready", "s_axil_arvalid",
            "s_axil_rready", "blend_ready", "disp_line_start", "disp_vblank", "cam_in")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a blanes_lcs netlist")
    parser.add_argument("netlist", help="gate-level netlist of blanes_lcs")
    parser.add_argument("--out", default=str(netlist_sim.BUILD / "four_state"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random inputs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    copies = parser.add_mutually_exclusive_group()
    copies.add_argument("--corrupt", nargs="?", const="s_axil_rresp[1]", metavar="PORT",
                        help="run on a copy in which the flop driving PORT has no reset, which must fail")
    copies.add_argument("--corrupt-cam", action="store_true",
                        help="run on a copy whose middle cam stage of bit 0 takes X, which must fail")
    parser.add_argument("--corrupt-select", action="store_true",
                        help="hold pipe 0's even SRAM write select at 0 in the bench, which must fail")
    parser.add_argument("--corrupt-release", choices=DOMAINS, metavar="DOMAIN",
                        help="drive X instead of 1 on DOMAIN's reset port at its release alone, which must fail")
    parser.add_argument("--x-input", choices=X_INPUTS, metavar="PORT",
                        help="drive X on PORT for the whole run instead of its stimulus")
    args = parser.parse_args()

    started = time.monotonic()
    folder, source = netlist_sim.start(args)
    if args.corrupt:
        source = corrupt(source, args.corrupt, folder)
    if args.corrupt_cam:
        source = corrupt_cam(source, folder)

    ports = scan_ports(source)
    image, compile_seconds = netlist_sim.compile_netlist(folder, source, BENCH, "netlist_four_state_tb", args.timeout,
                                                         {"SCAN_PORTS": ports})
    trace = folder / "outputs.txt"
    trace.unlink(missing_ok=True)
    arguments = [f"+trace={trace}", f"+seed={args.seed}"]
    if args.corrupt_release:
        arguments.append(f"+bad_release={args.corrupt_release}")
        print(f"four-state: {args.corrupt_release} reset port driven to X at its release alone")
    if args.corrupt_select:
        arguments.append("+bad_select")
        print("four-state: pipe 0's even SRAM csb0 held at 0 by the bench")
    if args.x_input:
        arguments.append(f"+x_input={args.x_input}")
        print(f"four-state: {args.x_input} driven to X for the whole run")
    log, run_seconds = netlist_sim.simulate(folder, image, arguments, args.timeout)
    if "FOUR-STATE DONE" not in log.read_text():
        raise SimError(f"the run did not finish, see {log}")

    check_ports(trace, args.corrupt_release)
    edges, active, unknown, releases = check(trace)
    select_edges, select_held, select_active, select_problems = check_selects(trace)
    cam_edges, cam_zero, cam_releases, cam_unknown, cam_wrong = check_cam(trace)
    reach, reach_misses = check_reach(trace)
    print(f"four-state: {ports} scan ports in the netlist, random inputs from seed {args.seed}")
    for clock in CONTROL:
        print(f"four-state: {clock} {edges[clock]} edges, all checked: {', '.join(CONTROL[clock])}")
    print("four-state: edges with a 1 on each: " + ", ".join(f"{port} {count}" for port, count in active.items()))
    for release in releases:
        counts = ", ".join(f"{count} {clock}" for clock, count in release["checked"].items())
        verdict = f"{release['unknown']} with an unknown output" if release["unknown"] else "all known"
        print(f"four-state: {release['phase']}: {counts} edges, {verdict}, "
              f"{release['requests']} AR taken, blend_valid at {release['valid']}")
    print(f"four-state: SRAM selects at {select_edges} pix_clk edges, all required known, "
          f"{select_held} of them with the pix domain in reset and all {SRAMS} macros required deselected, "
          f"{select_active} with a macro selected: {len(select_problems)} misses")
    for problem in select_problems[:10]:
        print(f"four-state: SRAM select {problem}")
    print(f"four-state: cam_out at {cam_edges} cam_clk edges, {cam_zero} in reset required 0")
    for release in cam_releases:
        print(f"four-state: cam_out after release of {release['name']} at {release['at']:.3f} ns: "
              f"{release['fill']} edges required 0, {release['data']} required equal to cam_in "
              f"{CAM_LATENCY} edges earlier")
    print(f"four-state: cam_out unknown at {len(cam_unknown)} edges, other than required at {len(cam_wrong)}")
    for when, seen in cam_unknown[:3]:
        print(f"four-state: cam_out unknown at {when:.3f} ns: {seen}")
    for when, seen, expected in cam_wrong[:3]:
        print(f"four-state: cam_out at {when:.3f} ns is {seen}, not {expected}")
    print(f"four-state: read path: {reach['list requests']} list and {reach['line requests']} line AR taken, "
          f"{reach['lists made']} lists made, {reach['beats']} R beats taken, {reach['list bursts']} list and "
          f"{reach['line bursts']} line bursts ended, blend_valid at {reach['valid edges']} pix_clk edges, "
          f"{reach['transfers']} pixels taken")
    for miss in reach_misses:
        print(f"four-state: read path miss: {miss}")
    print(f"four-state: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    misses = [f"four-state: {port} unknown at {entry['count']} edges, first at {entry['first']:.3f} ns "
              f"({entry['phase']}), value {entry['value']}"
              for port, entry in sorted(unknown.items(), key=lambda item: item[1]["first"])]
    if select_problems or cam_unknown or cam_wrong or reach_misses:
        misses.append("four-state: SRAM select, cam_out or read path misses, listed above")
    return misses


if __name__ == "__main__":
    netlist_sim.verdict(main, "four-state", "FOUR-STATE")
