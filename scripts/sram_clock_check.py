#!/usr/bin/env python3
"""Clock arrival at each SRAM against the mean register arrival, new layout against target."""
import argparse
import sys
from pathlib import Path


def offsets(folder, corner):
    path = Path(folder) / f"sram_clock_{corner}.txt"
    if not path.is_file():
        sys.exit(f"sram_clock_check FAIL {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != corner or not fields[1].startswith("bank"):
            sys.exit(f"sram_clock_check FAIL {path}: cannot read '{line}'")
        try:
            found[fields[1]] = float(fields[4])
        except ValueError:
            sys.exit(f"sram_clock_check FAIL {path}: '{fields[4]}' is not a number")
    if sorted(found) != ["bank0", "bank1"]:
        sys.exit(f"sram_clock_check FAIL {path} does not hold both banks")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True, help="folder of the target layout's arrivals")
    parser.add_argument("--layout", required=True, help="folder of the new layout's arrivals")
    parser.add_argument("--window", required=True, action="append",
                        help="CORNER:EARLY:LATE, the allowed move against the mean in ps, early negative")
    args = parser.parse_args()

    failed = False
    for window in args.window:
        try:
            corner, early, late = window.split(":")
            early = float(early)
            late = float(late)
        except ValueError:
            sys.exit(f"sram_clock_check FAIL cannot read the window '{window}'")
        target = offsets(args.target, corner)
        layout = offsets(args.layout, corner)
        for bank in sorted(target):
            move = layout[bank] - target[bank]
            verdict = "PASS" if early <= move <= late else "FAIL"
            failed |= verdict == "FAIL"
            print(f"sram_clock_check {verdict} {corner} {bank}: {layout[bank]:+.1f} ps from the mean against "
                  f"{target[bank]:+.1f} ps, {move:+.1f} ps (allowed {early:+.1f} to {late:+.1f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
