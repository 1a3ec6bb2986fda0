#!/usr/bin/env python3
"""The clocks and AXI port delays of a hand-off constraint file, against a speed grade.

The hand-off resolves each port budget against the block's own clock insertion, so the AXI
delays are compared with those of a reference hand-off of the same top and budgets."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the top's mission-mode hand-off constraints")
    parser.add_argument("--period", required=True, type=float, help="clk period in ps")
    parser.add_argument("--axi-from", required=True, help="hand-off constraints whose AXI delays must recur")
    args = parser.parse_args()

    def command_lines(path):
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"handoff_clock_check FAIL {error}")
        # Continued lines are joined, so that each command stands on one line.
        return re.sub(r"\\\n\s*", " ", text).splitlines()

    lines = command_lines(args.sdc)
    problems = []

    clocks = [line for line in lines if re.match(r"\s*create_clock\b", line)]
    core = [line for line in clocks if re.search(r"-name\s+clk\b", line)]
    if len(core) != 1:
        problems.append(f"{len(core)} create_clock lines for clk, not 1")
    else:
        period = re.search(r"-period\s+([0-9.]+)", core[0])
        if not period or abs(float(period.group(1)) - args.period) > 0.01:
            problems.append(f"clk has the period {period.group(1) if period else 'none'}, not {args.period:g}")

    generated = [line for line in lines if re.match(r"\s*create_generated_clock\b", line)]
    axi = [line for line in generated if re.search(r"-name\s+axi_clk\b", line)]
    if len(axi) != 1:
        problems.append(f"{len(axi)} generated clocks named axi_clk, not 1")
    elif not (re.search(r"-divide_by\s+2\b", axi[0]) and re.search(r"-source\s+\[get_ports\s+clk\]", axi[0])):
        problems.append("axi_clk is not clk divided by 2 at the clk port")
    if any(re.search(r"-name\s+axi_clk\b", line) for line in clocks):
        problems.append("axi_clk is a clock of its own, not divided from clk")

    def axi_delays(lines):
        return sorted(line.strip() for line in lines
                      if re.match(r"\s*set_(input|output)_delay\b", line) and "s_axi_" in line)

    delays = axi_delays(lines)
    reference = axi_delays(command_lines(args.axi_from))
    if not delays:
        problems.append("no delay on an AXI port")
    elif delays != reference:
        problems.append(f"the AXI port delays differ from those of {args.axi_from}")

    for problem in problems:
        print(f"handoff_clock_check FAIL {args.sdc}: {problem}")
    if problems:
        return 1
    print(f"handoff_clock_check PASS {args.sdc}: clk {args.period:g} ps, axi_clk divided by 2, "
          f"the {len(delays)} AXI delays of {args.axi_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
