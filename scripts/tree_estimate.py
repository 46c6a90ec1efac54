#!/usr/bin/env python3
"""Tree-stage estimate against routed arrivals, per clock, from two files of scripts/tree_arrivals.tcl"""
import argparse
import sys


def read(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: unparsed line")
        arrivals[(words[0], words[1])] = float(words[2])
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("routed")
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    missing = sorted(set(estimate) ^ set(routed))
    if missing:
        raise ValueError(f"{len(missing)} sinks are in one file only, such as {missing[0][1]}")

    print(f"{'clock':8} {'sinks':>6} {'estimate':>15} {'routed':>15} {'skew est':>8} {'skew rt':>8}"
          f" {'routed - estimate':>24} {'corr':>5}")
    for clock in ("pix_clk", "mem_clk", "cfg_clk", "cam_clk"):
        keys = [key for key in estimate if key[0] == clock]
        if not keys:
            raise ValueError(f"no sinks of {clock}")
        first = [estimate[key] for key in keys]
        second = [routed[key] for key in keys]
        count = len(keys)
        mean_first = sum(first) / count
        mean_second = sum(second) / count
        covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second)) / count
        spread = (sum((a - mean_first) ** 2 for a in first) / count) ** 0.5 * (sum((b - mean_second) ** 2 for b in second) / count) ** 0.5
        correlation = covariance / spread if spread > 0 else 0.0
        differences = [b - a for a, b in zip(first, second)]
        print(f"{clock:8} {count:6d} {min(first):7.3f}-{max(first):.3f} {min(second):7.3f}-{max(second):.3f}"
              f" {max(first) - min(first):8.3f} {max(second) - min(second):8.3f}"
              f" {sum(differences) / count:+7.3f} ({min(differences):+.3f} to {max(differences):+.3f}) {correlation:5.2f}")
    print("(ns at ss, rising edge from the port, no derate; corr is the correlation of the two arrivals over the sinks)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"tree_estimate: {error}")
        sys.exit(1)
