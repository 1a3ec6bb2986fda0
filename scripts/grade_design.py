#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON of the released function")
    parser.add_argument("--period", required=True, type=float, help="core clock period in ns")
    parser.add_argument("--sdc", required=True, nargs="+", help="mission-mode constraints of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        sys.exit(f"grade_design: the first clock of {args.design} is not clk")

    # The AXI clock stays divided by two from the core clock, so it moves with it.
    ratios = {"clk": 1, "axi_clk": 2}
    for clock in clocks:
        if clock["port"] not in ratios:
            sys.exit(f"grade_design: no ratio for clock {clock['port']}")
        period = round(args.period * ratios[clock["port"]], 6)
        clock["period_ns"] = period
        clock["target_ns"] = period

    for path in args.sdc:
        if not Path(path).is_file():
            sys.exit(f"grade_design: {path} is missing")
    design["flow"]["sdc"] = args.sdc

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    summary = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in clocks)
    print(f"grade_design: {args.out} with {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
