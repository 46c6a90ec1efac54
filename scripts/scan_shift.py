#!/usr/bin/env python3
# Scan shift simulation of a blanes_lcs netlist through every chain

import argparse
import random
import re
import time
from pathlib import Path

import netlist_sim
from netlist_sim import SimError

CHAINS = 20
MARGIN = 256
BENCH = netlist_sim.ROOT / "tb" / "netlist_scan_tb.sv"


def follow(netlist, net):
    # Loads reached from a net through buffers, inverters and assigns: scan
    # data pins and scan_out ports, each with its inversion
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append((pin, parity))
            elif load == "assign":
                stack.append((pin, parity))
            else:
                cell = netlist.cells[load.cell]
                if pin == "SCD" and cell.is_scan_flop():
                    found.append((load, parity))
                elif cell.repeater and pin == cell.repeater[0]:
                    for output in load.pins.get(cell.repeater[1], []):
                        stack.append((output, parity ^ cell.repeater[2]))
    return found


def clock_port(netlist, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        source = netlist.driver.get(net)
        if source is None:
            raise SimError(f"clock net {net} has no driver")
        inst, pin = source
        if inst == "port":
            memo[net] = pin
        elif inst == "assign":
            net = pin
        else:
            cell = netlist.cells[inst.cell]
            if cell.repeater:
                net = netlist.net(inst, cell.repeater[0])
            elif cell.is_clock_gate():
                net = netlist.net(inst, "CLK")
            else:
                raise SimError(f"clock net {net} is driven by {inst.name} ({inst.cell}), "
                               "which is no buffer, inverter or clock gate")
    for step in path:
        memo[step] = memo[net]
    return memo[net]


def trace_chains(netlist):
    chains = []
    on_chain = set()
    clocks = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        parities = []
        parity = 0
        while True:
            found = follow(netlist, net)
            where = f"chain {index} after {len(flops)} flops (net {net})"
            if not found:
                raise SimError(f"{where}: no scan flop or scan_out follows")
            if len(found) > 1:
                names = ", ".join(item if isinstance(item, str) else item.name for item, _ in found[:4])
                raise SimError(f"{where}: the chain forks to {names}")
            target, inversion = found[0]
            parity ^= inversion
            if isinstance(target, str):
                if target != f"scan_out[{index}]":
                    raise SimError(f"{where}: the chain ends at {target}")
                break
            if target.name in on_chain:
                raise SimError(f"{where}: {target.name} is reached twice")
            on_chain.add(target.name)
            flops.append(target)
            parities.append(parity)
            net = netlist.net(target, "Q")
        domains = sorted({clock_port(netlist, netlist.net(flop, "CLK"), clocks) for flop in flops})
        if len(domains) != 1:
            raise SimError(f"chain {index} has flops of {', '.join(domains) or 'no clock'}")
        chains.append({"index": index, "flops": flops, "parities": parities, "domain": domains[0],
                       "parity": parity})

    # Every flop must sit on a chain
    flops = [inst for inst in netlist.instances if netlist.cells[inst.cell].is_scan_flop()]
    missed = [inst.name for inst in flops if inst.name not in on_chain]
    if missed:
        raise SimError(f"{len(missed)} scan flops are on no chain, for example {', '.join(missed[:3])}")
    plain = [inst.name for inst in netlist.instances
             if "CLK" in inst.pins and "Q" in inst.pins and not netlist.cells[inst.cell].is_scan_flop()]
    if plain:
        raise SimError(f"{len(plain)} flops have no scan input, for example {', '.join(plain[:3])}")
    return chains


def make_pattern(chains, seed):
    # Each chain gets a walking one, a walking zero and random bits of its own,
    # all within the first MARGIN bits so that the longest chain sees them too.
    cycles = max(len(chain["flops"]) for chain in chains) + MARGIN
    generator = random.Random(seed)
    streams = []
    for chain in chains:
        walking_one = [0] * 8 + [1] + [0] * 8
        walking_zero = [1] * 8 + [0] + [1] * 8
        rest = [generator.randint(0, 1) for _ in range(cycles - 2 * len(walking_one))]
        streams.append(walking_one + walking_zero + rest)
    return cycles, streams


def compare(chains, streams, lines):
    misses = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        wrong = []
        for cycle in range(length, len(lines)):
            seen = lines[cycle][CHAINS - 1 - index]
            expected = str(streams[index][cycle - length] ^ chain["parity"])
            if seen != expected:
                wrong.append((cycle, expected, seen))
        chain["checked"] = len(lines) - length
        chain["wrong"] = wrong
        if wrong:
            first = ", ".join(f"cycle {cycle} {seen} not {expected}" for cycle, expected, seen in wrong[:3])
            misses.append(f"chain {index}: {len(wrong)} of {chain['checked']} bits wrong ({first})")
    return misses


# SRAM pins in shift
# Nothing deselects the macros in shift. Each select and write enable comes
# through buffers and inverters from a tie cell or a scan flop, so the
# pattern and the flop's place on its chain give its bit in every cycle. The
# check is that each pin carries exactly that bit and that both macro clocks
# rise once per shift cycle.
SRAMS = 8
SRAM_PINS = ("csb0", "csb1", "web0")
SRAM_NAME = re.compile(r"g_pipe\[(\d)\]\.u_pipe/u_line_buffer/u_sram_(even|odd)/u_macro$")


def sram_sources(netlist, chains):
    place = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            place[flop.name] = (chain, position)
    macros = {}
    for inst in netlist.instances:
        if not inst.cell.startswith("sky130_sram_"):
            continue
        match = SRAM_NAME.search(inst.name)
        if match is None:
            raise SimError(f"SRAM {inst.name} is not a line-buffer macro of a pipe")
        macros[2 * int(match.group(1)) + (match.group(2) == "odd")] = inst
    if sorted(macros) != list(range(SRAMS)):
        raise SimError(f"found SRAM macros {sorted(macros)}, expected 0 to {SRAMS - 1}")

    sources = {}
    for index, macro in macros.items():
        for pin in SRAM_PINS:
            net = netlist.net(macro, pin)
            inversion = 0
            while True:
                if net in ("1'b0", "1'b1"):
                    source = {"kind": "tie", "value": int(net[-1]) ^ inversion, "name": net}
                    break
                driver = netlist.driver.get(net)
                if driver is None:
                    raise SimError(f"{pin} of {macro.name} has no driver")
                inst, output = driver
                if inst == "assign":
                    net = output
                    continue
                if inst == "port":
                    raise SimError(f"{pin} of {macro.name} comes straight from port {output}")
                cell = netlist.cells[inst.cell]
                if cell.repeater:
                    inversion ^= cell.repeater[2]
                    net = netlist.net(inst, cell.repeater[0])
                    continue
                if output in ("HI", "LO") and not any(direction == "input" for direction in cell.pins.values()):
                    source = {"kind": "tie", "value": int(output == "HI") ^ inversion, "name": inst.name}
                    break
                if inst.name in place and output == "Q":
                    chain, position = place[inst.name]
                    source = {"kind": "flop", "chain": chain, "position": position, "inversion": inversion,
                              "name": inst.name}
                    break
                raise SimError(f"{pin} of {macro.name} is driven by {inst.name} ({inst.cell}), "
                               "which is no buffer, inverter, tie cell or chain flop")
            sources[index, pin] = source
    return macros, sources


def expected_pin(source, streams, cycle):
    # After k edges flop i holds the bit driven k - 1 - i cycles earlier;
    # before that it still holds its unknown start value.
    if source["kind"] == "tie":
        return str(source["value"])
    chain = source["chain"]
    position = source["position"]
    shifted = cycle - 1 - position
    if shifted < 0:
        return "x"
    bit = streams[chain["index"]][shifted] ^ chain["parities"][position] ^ source["inversion"]
    return str(bit)


def check_srams(sources, streams, rows):
    results = {index: {"writes": 0, "reads": 0, "known": 0, "wrong": []} for index in range(SRAMS)}
    clock_misses = []
    for cycle, (csb0, csb1, web0, clk0, clk1) in enumerate(rows):
        seen = {"csb0": csb0, "csb1": csb1, "web0": web0}
        edges = 0 if cycle == 0 else 1
        for index in range(SRAMS):
            column = SRAMS - 1 - index
            result = results[index]
            values = {pin: seen[pin][column] for pin in SRAM_PINS}
            for pin in SRAM_PINS:
                expected = expected_pin(sources[index, pin], streams, cycle)
                if values[pin] != expected:
                    result["wrong"].append((cycle, pin, values[pin], expected))
            if all(value in "01" for value in values.values()):
                result["known"] += 1
                result["writes"] += values["csb0"] == "0" and values["web0"] == "0"
                result["reads"] += values["csb1"] == "0"
            for name, counts in (("clk0", clk0), ("clk1", clk1)):
                if int(counts[column]) != edges:
                    clock_misses.append((cycle, index, name, counts[column], edges))
    return results, clock_misses


def origin(source):
    if source["kind"] == "tie":
        return f"tied {source['value']}"
    name = source["name"].split("/")[-1].split("$")[0]
    return f"{'~' if source['inversion'] else ''}{name} (chain {source['chain']['index']})"


def corrupt(netlist, chains, mode, folder):
    # One pin of one flop in the middle of the longest chain is reconnected.
    chain = max(chains, key=lambda item: len(item["flops"]))
    middle = len(chain["flops"]) // 2
    flop = chain["flops"][middle]
    if mode == "scd":
        pin, net = "SCD", "1'b0"
    elif mode == "sce":
        pin, net = "SCE", "1'b0"
    else:
        # A reset pin driven from a chain flop, as without the test_mode mux
        flop = next((item for item in chain["flops"][middle:] if "RESET_B" in item.pins), None)
        if flop is None:
            raise SimError(f"chain {chain['index']} has no flop with a reset after its middle")
        pin, net = "RESET_B", netlist.net(chain["flops"][middle - 1], "Q")
    target = Path(folder) / "corrupt.v"
    netlist_sim.rewrite_pin(netlist.path, target, flop, pin, net)
    print(f"scan: corrupted copy {target}: {flop.name} pin {pin} now on {net} (chain {chain['index']})")
    return target


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a blanes_lcs netlist")
    parser.add_argument("netlist", help="gate-level netlist of blanes_lcs")
    parser.add_argument("--out", default=str(netlist_sim.BUILD / "scan"), help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    parser.add_argument("--corrupt", choices=["scd", "sce", "reset"],
                        help="run on a copy with one scan pin broken, which must fail")
    parser.add_argument("--corrupt-select", action="store_true",
                        help="hold pipe 0's even SRAM write select at 0 in the bench, which must fail")
    args = parser.parse_args()

    started = time.monotonic()
    folder, source = netlist_sim.start(args)

    netlist = netlist_sim.Netlist(source)
    netlist.connect(netlist_sim.default_cells())
    chains = trace_chains(netlist)
    if args.corrupt:
        source = corrupt(netlist, chains, args.corrupt, folder)
        netlist = netlist_sim.Netlist(source)
        netlist.connect(netlist_sim.default_cells())
        chains = trace_chains(netlist)
    macros, sources = sram_sources(netlist, chains)
    print(f"scan: {len(chains)} chains traced in {time.monotonic() - started:.0f} s")

    cycles, streams = make_pattern(chains, args.seed)
    pattern = folder / "pattern.hex"
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:04x}\n")

    image, compile_seconds = netlist_sim.compile_netlist(folder, source, BENCH, "netlist_scan_tb", args.timeout)
    trace = folder / "scan_out.txt"
    sram_trace = folder / "sram_pins.txt"
    trace.unlink(missing_ok=True)
    sram_trace.unlink(missing_ok=True)
    arguments = [f"+pattern={pattern}", f"+trace={trace}", f"+sram_trace={sram_trace}", f"+cycles={cycles}"]
    if args.corrupt_select:
        arguments.append("+bad_select")
        print("scan: pipe 0's even SRAM csb0 held at 0 by the bench")
    log, run_seconds = netlist_sim.simulate(folder, image, arguments, args.timeout)
    if f"SCAN DONE {cycles} cycles" not in log.read_text():
        raise SimError(f"the shift did not finish, see {log}")
    lines = trace.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise SimError(f"{trace} does not hold {cycles} lines of {CHAINS} bits")
    rows = [line.split() for line in sram_trace.read_text().splitlines()]
    if len(rows) != cycles or any(len(row) != 5 or any(len(field) != SRAMS for field in row) for row in rows):
        raise SimError(f"{sram_trace} does not hold {cycles} lines of five {SRAMS}-bit fields")

    misses = compare(chains, streams, lines)
    sram_results, clock_misses = check_srams(sources, streams, rows)
    print(f"{'chain':>5}  {'domain':<8} {'flops':>6} {'inverted':>8} {'checked':>8} {'wrong':>6}")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['domain']:<8} {len(chain['flops']):>6} {chain['parity']:>8} "
              f"{chain['checked']:>8} {len(chain['wrong']):>6}")

    print(f"\n{'SRAM':<11} {'csb0 from':<38} {'csb1 from':<38} {'web0':<5} {'known':>6} {'writes':>6} "
          f"{'reads':>6} {'wrong':>6}")
    for index in range(SRAMS):
        result = sram_results[index]
        csb0, csb1, web0 = (origin(sources[index, pin]) for pin in SRAM_PINS)
        print(f"pipe {index // 2} {'odd ' if index % 2 else 'even'} {csb0:<38} {csb1:<38} {web0:<5} "
              f"{result['known']:>6} {result['writes']:>6} {result['reads']:>6} {len(result['wrong']):>6}")
        for cycle, pin, seen, expected in result["wrong"][:3]:
            misses.append(f"SRAM {macros[index].name}: {pin} is {seen} at cycle {cycle}, expected {expected}")
        if result["wrong"]:
            misses.append(f"SRAM {macros[index].name}: {len(result['wrong'])} pin samples wrong")
    for cycle, index, name, seen, edges in clock_misses[:5]:
        misses.append(f"SRAM {macros[index].name}: {name} rose {seen} times before cycle {cycle}, expected {edges}")
    if clock_misses:
        misses.append(f"SRAM clocks: {len(clock_misses)} cycles without exactly one rising edge")
    print(f"scan: {cycles} shift cycles, compile {compile_seconds:.0f} s, "
          f"simulation {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    return misses


if __name__ == "__main__":
    netlist_sim.verdict(main, "scan", "SCAN")
