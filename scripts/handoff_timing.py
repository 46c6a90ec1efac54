#!/usr/bin/env python3
# Times the hand-off views (netlist, SPEF, SDC) in a fresh OpenSTA session per
# mode and corner and compares the worst slacks with sign-off's

import argparse
import hashlib
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = [("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95")]
SRAM_LIBERTY = "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# Differences come from the parasitics (sign-off extracts its own, with its
# own via resistances) and from the port clocks, which carry the arrival at
# one register near the mean instead of the timer's own pick. Sign-off's
# smallest slack (hold in shift at ff, 12 ps in R06) must not be able to hide
# behind the tolerance, so it stays at 10 ps.
TOLERANCE_NS = 0.010

GROUPS = ["setup", "hold", "input setup", "input hold", "output setup", "output hold"]


class CompareError(Exception):
    pass


def is_port(name):
    return "/" not in name


def group_of(side, endpoint, startpoint):
    base = "setup" if side == "max" else "hold"
    groups = [base]
    if is_port(startpoint):
        groups.append("input " + base)
    if is_port(endpoint):
        groups.append("output " + base)
    return groups


def worst(rows):
    found = {}
    for side, endpoint, startpoint, slack in rows:
        for group in group_of(side, endpoint, startpoint):
            found[group] = min(found.get(group, slack), slack)
    return found


def read_signoff(path):
    # Sign-off's table: 'slack SIDE CHECK PORT SLACK ENDPOINT STARTPOINT' and 'worst SIDE SLACK'
    rows = []
    worst_rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise CompareError(f"{path}: unreadable slack line '{line}'")
            rows.append((fields[1], fields[5], fields[6], float(fields[4])))
        elif fields[0] == "worst":
            worst_rows[fields[1]] = float(fields[2])
    if not rows or set(worst_rows) != {"max", "min"}:
        raise CompareError(f"{path}: no slack or no worst line")
    found = worst(rows)
    for side, group in (("max", "setup"), ("min", "hold")):
        found[group] = min(found[group], worst_rows[side])
    return found


def read_handoff(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "mode\tcorner\tside\tcheck\tslack\tendpoint\tstartpoint":
        raise CompareError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise CompareError(f"{path}: unreadable line '{line}'")
        rows.append((fields[2], fields[5], fields[6], float(fields[4])))
    if not rows:
        raise CompareError(f"{path}: no slack")
    return worst(rows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def time_views(handoff, out, mode, corner, pvt):
    table = out / f"{mode}_{pvt}.tsv"
    log = out / f"{mode}_{pvt}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF=str(handoff), MODE=mode, CORNER=corner, PVT=pvt, OUT=str(table),
                       SRAM_LIBERTY=str(Path(os.environ["PDK_ROOT"]) / SRAM_LIBERTY))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "handoff_timing.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    text = log.read_text()
    if result.returncode != 0 or not table.is_file() or "Error" in text:
        raise CompareError(f"sta {mode} {pvt}: exit code {result.returncode}, see {log}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder of make views")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the whole run")
    parser.add_argument("--odb", required=True, help="the final database the views were made from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    signoff = Path(args.signoff).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if "PDK_ROOT" not in os.environ:
        raise CompareError("PDK_ROOT is not set")

    # Sign-off's figures count only if they were made on the same layout
    report = json.loads((signoff / "report.json").read_text())
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if not recorded:
        raise CompareError(f"{signoff}/report.json names no final database")
    if sha256(args.odb) not in recorded:
        raise CompareError(f"{args.odb} is not the database of {signoff}/report.json")

    tasks = [(mode, corner, pvt) for mode in MODES for corner, pvt in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        tables = list(pool.map(lambda task: time_views(handoff, out, *task), tasks))

    failures = 0
    lines = [f"{'mode':6} {'corner':13} {'group':13} {'sign-off':>9} {'hand-off':>9} {'diff':>7}"]
    summary = ["mode\tcorner\tgroup\tsignoff_ns\thandoff_ns\tdifference_ns\tverdict"]
    for (mode, corner, pvt), table in zip(tasks, tables):
        reference = read_signoff(signoff / "timing" / mode / pvt / "sta.tsv")
        figure = report.get("figures", {})
        for side, group in (("setup", "setup"), ("hold", "hold")):
            key = f"{side}_slack_{mode}_{pvt}_ns"
            if key not in figure or abs(figure[key] - reference[group]) > 1e-6:
                raise CompareError(f"report.json {key} does not match timing/{mode}/{pvt}/sta.tsv")
        measured = read_handoff(table)
        for group in GROUPS:
            if group not in reference and group not in measured:
                continue
            if group not in reference or group not in measured:
                raise CompareError(f"{mode} {pvt}: {group} paths in one run only")
            difference = measured[group] - reference[group]
            verdict = "ok" if abs(difference) <= TOLERANCE_NS else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{mode:6} {pvt:13} {group:13} {reference[group]:+9.3f} {measured[group]:+9.3f} {difference:+7.3f} {verdict}")
            summary.append(f"{mode}\t{pvt}\t{group}\t{reference[group]:.6f}\t{measured[group]:.6f}\t{difference:.6f}\t{verdict}")

    (out / "compare.tsv").write_text("\n".join(summary) + "\n")
    print("\n".join(lines))
    print(f"handoff_timing: {failures} differences over {TOLERANCE_NS * 1000:.0f} ps")
    print("HANDOFF TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"handoff_timing: {error}")
        print("HANDOFF TIMING FAIL")
        sys.exit(1)
