#!/usr/bin/env python3

import argparse
import os
import sys


def fail(message):
    sys.exit(f"PARTITION VIEW FAIL: {message}")


def slacks(path):
    found = {}
    if not os.path.isfile(path):
        fail(f"no slack table {path}")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} is not port, side, case, slack and far end")
            port, side, case, slack, far = fields
            if side not in ("max", "min"):
                fail(f"{path} line {number} has side {side}")
            try:
                value = None if slack == "none" else float(slack)
            except ValueError:
                fail(f"{path} line {number} has slack {slack}")
            found[(port, side, case)] = (value, far)
    if not found:
        fail(f"{path} holds no port slack")
    return found


# A view is on the safe side where its slack is no larger than the netlist's. More than the
# tolerance above it, or a check that only one side has, fails the port.
def compare(args):
    failed = False
    tables = {corner: (slacks(view_path), slacks(netlist_path)) for corner, view_path, netlist_path in args.corner}
    print(f"{'corner':<6} {'side':<5} {'ports':>5} {'cases':>6} {'untimed':>7} "
          f"{'most optimistic':>15}  {'port and case':<44} {'most pessimistic':>16}  port and case")
    for corner, (view, netlist) in tables.items():
        if set(view) != set(netlist):
            alone = sorted(set(view) ^ set(netlist))
            fail(f"{corner}: the two sides list different ports or cases, first {alone[0]}")
        for side in ("max", "min"):
            faults = []
            differences = []
            untimed = set()
            ports = set()
            for key in sorted(key for key in view if key[1] == side):
                port, _, case = key
                if port in args.unbudgeted:
                    continue
                ports.add(port)
                mine, theirs = view[key][0], netlist[key][0]
                if mine is None and theirs is None:
                    untimed.add(port)
                    continue
                if mine is None or theirs is None:
                    faults.append((float("inf"), f"{port} ({case}): view {mine}, netlist {theirs} to {netlist[key][1]}"))
                    continue
                difference = mine - theirs
                differences.append((difference, port, case))
                if difference > args.tolerance:
                    faults.append((difference, f"{port} ({case}): view {mine:.4f}, netlist {theirs:.4f} "
                                               f"to {netlist[key][1]}"))
            if not differences:
                fail(f"{corner} {side}: no port is timed on both sides")
            high = max(differences)
            low = min(differences)
            print(f"{corner:<6} {side:<5} {len(ports):>5} {len(differences):>6} {len(untimed):>7} "
                  f"{high[0]:+15.4f}  {high[1] + ' (' + high[2] + ')':<44} {low[0]:+16.4f}  {low[1]} ({low[2]})"
                  + (f"  {len(faults)} over" if faults else ""))
            for _, fault in sorted(faults, reverse=True)[:5]:
                print(f"{'':<13}{fault}")
            failed = failed or bool(faults)
    print(f"not compared: {' '.join(args.unbudgeted)}, bounded by set_max_delay alone")
    if failed:
        fail(f"a view's slack lies more than {args.tolerance} ns above the netlist's")
    print(f"PARTITION VIEW PASS: no view's slack lies more than {args.tolerance} ns above the netlist's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--unbudgeted", nargs="*", default=[], help="ports without a clocked budget")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "VIEW_SLACKS", "NETLIST_SLACKS"))
    compare(parser.parse_args())


if __name__ == "__main__":
    main()
