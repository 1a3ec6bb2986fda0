#!/usr/bin/env python3
"""Earliest arrival at the partition inputs, by interface, mode and corner."""
import argparse
import re
import sys


def interface_of(port):
    if port.startswith("wgt_"):
        return "weight"
    if port.startswith("smp_"):
        return "sample"
    if port == "rst_n":
        return "reset"
    return "scan"


def sdc_budgets(path):
    """Minimum input delay of each interface, from the budget constraint file."""
    budgets = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set_input_delay"):
                continue
            found = re.match(r"set_input_delay .*-min ([0-9.]+) \[get_ports (\{[^}]*\}|\S+)\]\s*$", line)
            if not found:
                sys.exit(f"arrival_table FAIL {path}: cannot read '{line.strip()}'")
            for port in found.group(2).strip("{}").split():
                interface = interface_of(port)
                value = float(found.group(1))
                if budgets.get(interface, value) != value:
                    sys.exit(f"arrival_table FAIL {path} gives interface {interface} two budgets")
                budgets[interface] = value
    if not budgets:
        sys.exit(f"arrival_table FAIL {path} sets no minimum input delay")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", action="append", default=[], metavar="INTERFACE=PS",
                        help="minimum input delay of an interface that every arrival must reach")
    parser.add_argument("--budget-sdc", help="constraint file whose minimum input delays every arrival must reach")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    budgets = sdc_budgets(args.budget_sdc) if args.budget_sdc else {}
    for item in args.budget:
        interface, _, value = item.partition("=")
        try:
            budgets[interface] = float(value)
        except ValueError:
            sys.exit(f"arrival_table FAIL cannot read the budget '{item}'")

    worst = {}
    for path in args.tables:
        with open(path) as handle:
            header = handle.readline().split()
            if header[:8] != ["pin", "interface", "mode", "corner", "arrival_ps", "clock_ps", "from_mean_ps",
                              "hold_slack_ps"]:
                sys.exit(f"arrival_table FAIL {path} has no arrival columns")
            rows = 0
            for line in handle:
                fields = line.split()
                if len(fields) == 5 and fields[4] == "untimed":
                    continue
                if len(fields) != 10:
                    sys.exit(f"arrival_table FAIL {path}: cannot read '{line.strip()}'")
                pin, interface, mode, corner = fields[:4]
                from_mean = float(fields[6])
                key = (interface, mode, corner)
                if key not in worst or from_mean < worst[key][0]:
                    worst[key] = (from_mean, pin, fields[9])
                rows += 1
            if rows == 0:
                sys.exit(f"arrival_table FAIL {path} has no timed pin")

    print(f"{'interface':10} {'mode':6} {'corner':6} {'earliest_ps':>11}  pin (startpoint)")
    for key in sorted(worst):
        from_mean, pin, start = worst[key]
        print(f"{key[0]:10} {key[1]:6} {key[2]:6} {from_mean:11.1f}  {pin} ({start})")

    # BUDGETS
    misses = 0
    for interface, budget in sorted(budgets.items()):
        found = [key for key in worst if key[0] == interface]
        if not found:
            print(f"arrival_table FAIL no timed pin of interface {interface}")
            misses += 1
            continue
        short = [key for key in sorted(found) if worst[key][0] < budget]
        for key in short:
            print(f"arrival_table FAIL {interface} {key[1]} {key[2]}: {worst[key][0]:.1f} ps at {worst[key][1]}, "
                  f"under the budget of {budget:g} ps")
        misses += len(short)
        if not short:
            print(f"arrival_table {interface}: every arrival at or after the budget of {budget:g} ps")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
