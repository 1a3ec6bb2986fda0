#!/usr/bin/env python3
import argparse
import json
import sys

RESET_BIT = 38         # rst_n
SWAP_BIT = 36          # frame_swap
INPUT_VALID_BIT = 32   # din_valid
CHECKED_BIT = 40       # expect: output compared
OUTPUT_VALID_BIT = 32  # expect: dout_valid


class CaseError(Exception):
    pass


def read_hex(path, widths):
    try:
        with open(path) as handle:
            lines = handle.read().split()
    except OSError as error:
        raise CaseError(f"cannot open {path}: {error.strerror}")
    values = []
    for number, text in enumerate(lines, 1):
        if len(text) not in widths:
            raise CaseError(f"{path} line {number}: {len(text)} digits, not {' or '.join(map(str, widths))}")
        try:
            values.append(int(text, 16))
        except ValueError:
            raise CaseError(f"{path} line {number}: {text!r} is not hexadecimal")
    if not values:
        raise CaseError(f"{path} is empty")
    return values


def bit(value, index):
    return (value >> index) & 1


def case_lines(prefix):
    # The derivative's bench reads two more stimulus bits (frame_pa_state[4:3]) at 41:40.
    stimulus = read_hex(f"{prefix}.stim.hex", (10, 11))
    expected = read_hex(f"{prefix}.expect.hex", (12,))
    if len(stimulus) != len(expected):
        raise CaseError(f"{prefix}: {len(stimulus)} stimulus lines but {len(expected)} expected lines")
    return stimulus, expected


def windows(prefix, period_ns):
    """Line numbers and times of the traffic and load windows of one case."""
    stimulus, expected = case_lines(prefix)

    resets = [line for line, value in enumerate(stimulus) if not bit(value, RESET_BIT)]
    release = resets[-1] + 1 if resets else 0
    if release >= len(stimulus):
        raise CaseError(f"{prefix}: rst_n is never released")

    inputs = [line for line in range(release, len(stimulus)) if bit(stimulus[line], INPUT_VALID_BIT)]
    outputs = [line for line in range(release, len(expected))
               if bit(expected[line], CHECKED_BIT) and bit(expected[line], OUTPUT_VALID_BIT)]
    if not inputs:
        raise CaseError(f"{prefix}: no valid sample after the reset release at line {release}")
    if not outputs:
        raise CaseError(f"{prefix}: no valid output after the reset release at line {release}")

    # The load window needs a swap strobe before the traffic starts, or it would hold traffic too.
    swaps = [line for line in range(release, inputs[0] + 1) if bit(stimulus[line], SWAP_BIT)]

    # A line is driven at the falling edge L x period and its output is read one period later.
    result = {
        "lines": len(stimulus),
        "release": release,
        "swap": swaps[-1] if swaps else None,
        "first_input": inputs[0],
        "last_input": inputs[-1],
        "first_output": outputs[0],
        "last_output": outputs[-1],
        "traffic": (inputs[0], outputs[-1] + 1),
        "load": (release, swaps[-1]) if swaps else None,
    }
    result["ns"] = {name: tuple(round(line * period_ns, 6) for line in result[name])
                    for name in ("traffic", "load") if result[name]}
    return result


def design_period(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        return float(design["clocks"][0]["period_ns"])
    except OSError as error:
        raise CaseError(f"cannot open {path}: {error.strerror}")
    except (ValueError, KeyError, IndexError, TypeError):
        raise CaseError(f"{path}: no period_ns on its first clock")


def main():
    parser = argparse.ArgumentParser(description="Traffic and load windows of a bench case.")
    parser.add_argument("case", help="case prefix, such as tests/cases/workload")
    period = parser.add_mutually_exclusive_group(required=True)
    period.add_argument("--period-ns", type=float)
    period.add_argument("--design", help="design description whose first clock gives the period")
    arguments = parser.parse_args()

    try:
        period_ns = arguments.period_ns if arguments.design is None else design_period(arguments.design)
        if not period_ns > 0:
            raise CaseError(f"period {period_ns} ns is not positive")
        found = windows(arguments.case, period_ns)
    except CaseError as error:
        print(f"workload_windows FAIL {error}")
        return 1

    print(f"case {arguments.case}: {found['lines']} lines at {period_ns:g} ns")
    swap = f"line {found['swap']}" if found["swap"] is not None else "none before the first valid sample"
    print(f"  reset released at line {found['release']}, swap strobe {swap}")
    print(f"  din_valid on lines {found['first_input']} to {found['last_input']}, "
          f"dout_valid on lines {found['first_output']} to {found['last_output']}")
    print(f"{'window':<9}{'from line':>11}{'to line':>9}{'from_ns':>12}{'to_ns':>12}")
    for name in ("traffic", "load"):
        if found[name] is None:
            print(f"{name:<9}{'none':>11}")
            continue
        start, end = found[name]
        start_ns, end_ns = found["ns"][name]
        print(f"{name:<9}{start:>11}{end:>9}{start_ns:>12.3f}{end_ns:>12.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
