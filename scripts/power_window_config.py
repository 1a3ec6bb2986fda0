#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from workload_windows import CaseError, design_period, windows  # noqa: E402

TABLE = re.compile(r"^\s*\[\[?\s*([A-Za-z0-9_.]+)\s*\]\]?\s*(#.*)?$")
REPORT = re.compile(r'^(\s*report\s*=\s*)"([^"]*)"(\s*(#.*)?)$')
RUN_NAME = re.compile(r"build/signoff/([^/]+)/report\.json$")
WINDOW_KEY = re.compile(r"^\s*(from_ns|to_ns)\s*=")


class ConfigError(Exception):
    pass


def expand(text, variables):
    return re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), text)


def read_config(path, replace):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ConfigError(f"cannot open {path}: {error.strerror}")
    try:
        parsed = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}")
    power = parsed.get("power", {})
    if ("from_ns" in power or "to_ns" in power) and not replace:
        raise ConfigError(f"{path} already sets a window in [power]")
    if "design" not in parsed:
        raise ConfigError(f"{path} names no design description")
    return text, parsed


def edit(text, window_ns, label, measure_dir, window):
    """Copy of the configuration with the window in [power] and the macros' reports moved."""
    start_ns, end_ns = window_ns
    window_text = [f"# {label}",
                   f"from_ns = {float(start_ns)!r}",
                   f"to_ns = {float(end_ns)!r}"]
    output = []
    table = None
    placed = False
    moved = []
    for index, line in enumerate(text.splitlines()):
        header = TABLE.match(line)
        if header:
            table = header.group(1)
        if table == "power" and WINDOW_KEY.match(line):
            continue
        output.append(line)

        if header and table == "power":
            output.extend(window_text)
            placed = True
        elif table == "macro":
            report = REPORT.match(line)
            if report:
                run = RUN_NAME.search(report.group(2))
                if run is None:
                    raise ConfigError(f"line {index + 1}: cannot tell the run of the report {report.group(2)}")
                path = f"{measure_dir}/{run.group(1)}_{window}/report.json"
                output[-1] = f'{report.group(1)}"{path}"{report.group(3)}'
                moved.append(path)

    if not placed:
        raise ConfigError("the configuration has no [power] table")
    return "\n".join(output) + "\n", moved


def main():
    parser = argparse.ArgumentParser(description="Measurement configuration over a window of the workload.")
    parser.add_argument("config", help="released configuration, such as signoff/dpd_top_spares.toml")
    parser.add_argument("--window", choices=("traffic", "load"), required=True)
    parser.add_argument("--case", default="tests/cases/workload")
    parser.add_argument("--measure-dir", default="build/measure")
    parser.add_argument("--out", help="default: MEASURE_DIR/NAME_WINDOW.toml")
    parser.add_argument("--replace", action="store_true", help="replace the window that the configuration sets")
    arguments = parser.parse_args()

    name = Path(arguments.config).stem
    out = Path(arguments.out or f"{arguments.measure_dir}/{name}_{arguments.window}.toml")
    try:
        text, parsed = read_config(arguments.config, arguments.replace)
        design = expand(parsed["design"], parsed.get("vars", {}))
        period_ns = design_period(design)
        found = windows(arguments.case, period_ns)
        if found[arguments.window] is None:
            raise CaseError(f"{arguments.case} has no {arguments.window} window")
        lines = found[arguments.window]
        label = (f"{arguments.window} window, lines {lines[0]} to {lines[1]} of {arguments.case} "
                 f"at {period_ns:g} ns")
        edited, moved = edit(text, found["ns"][arguments.window], label,
                             arguments.measure_dir, arguments.window)
    except (ConfigError, CaseError) as error:
        print(f"power_window_config FAIL {arguments.config}: {error}")
        return 1

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(edited)
    start_ns, end_ns = found["ns"][arguments.window]
    print(f"power_window_config: {out} from {arguments.config}, {arguments.window} window "
          f"{start_ns:.3f} to {end_ns:.3f} ns ({period_ns:g} ns period from {design})")
    for path in moved:
        print(f"  macro report {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
