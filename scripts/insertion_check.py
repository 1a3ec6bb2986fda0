#!/usr/bin/env python3
"""Mean register clock arrival of a partition layout against its target, corner by corner."""
import argparse
import sys
from pathlib import Path


def mean_arrival(folder, corner):
    path = Path(folder) / f"partition_clock_{corner}.txt"
    if not path.is_file():
        sys.exit(f"insertion_check FAIL {path} is missing")
    fields = path.read_text().split()
    if len(fields) != 2 or fields[0] != corner:
        sys.exit(f"insertion_check FAIL {path} does not hold the mean of {corner}")
    try:
        return float(fields[1])
    except ValueError:
        sys.exit(f"insertion_check FAIL {path}: '{fields[1]}' is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True, help="folder of the target layout's means")
    parser.add_argument("--layout", required=True, help="folder of the new layout's means")
    parser.add_argument("--window", required=True, action="append",
                        help="CORNER:EARLY:LATE, the allowed move in ps, early negative")
    args = parser.parse_args()

    failed = False
    for window in args.window:
        try:
            corner, early, late = window.split(":")
            early = float(early)
            late = float(late)
        except ValueError:
            sys.exit(f"insertion_check FAIL cannot read the window '{window}'")
        target = mean_arrival(args.target, corner)
        layout = mean_arrival(args.layout, corner)
        move = layout - target
        verdict = "PASS" if early <= move <= late else "FAIL"
        failed |= verdict == "FAIL"
        print(f"insertion_check {verdict} {corner}: {layout:.1f} ps against {target:.1f} ps, "
              f"{move:+.1f} ps (allowed {early:+.1f} to {late:+.1f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
