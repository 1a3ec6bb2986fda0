#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
OTHER_FIGURES = ["workload_ns", "workload_energy_nj", "ir_drop_pct", "ir_drop_mv"]

UNIT_NAMES = {
    "u_sequencer": "sequencer",
    "u_act_buffer": "activation buffer",
    "u_mac_array": "MAC array",
    "u_requant": "requantizer",
    "u_weight_bank": "weight bank",
    "u_input_stage": "input stage",
    "u_loader": "loader",
    "u_axi_slave": "AXI slave",
    "u_bank_ctrl": "bank control",
    "u_merge": "merge",
    "u_core_reset_sync": "resets",
    "u_axi_reset_sync": "resets",
}
PLAIN_UNITS = [
    (re.compile(r"^(rst_n|smp_\w+|wgt_\w+|res_\w+)_pin\b"), "pin registers"),
    (re.compile(r"^(vector|weight|result)_repeat_"), "repeaters"),
    (re.compile(r"^partition_(pin_)?reset_n\b"), "resets"),
    (re.compile(r"^spare_"), "spare cells"),
]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SRAM = re.compile(r"^fakeram")
CLOCK_PINS = {"CLK", "clk"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class UnitsError(Exception):
    pass


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise UnitsError(f"cannot open {path}: {error.strerror}")
    except ValueError as error:
        raise UnitsError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise UnitsError(f"{path} has no figures")
    missing = [name for name in GROUP_FIGURES if name not in figures]
    if missing:
        raise UnitsError(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise UnitsError(f"cannot open {path}: {error.strerror}")
    if not lines:
        raise UnitsError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise UnitsError(f"{path} line 1: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise UnitsError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        try:
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise UnitsError(f"{path} line {number}: cannot read a number in {line!r}")
        name = fields[index["instance"]]
        if name in rows:
            raise UnitsError(f"{path} line {number}: {name} listed twice")
        rows[name] = {"cell": fields[index["cell"]], "internal": watts[0], "switching": watts[1],
                      "leakage": watts[2], "total": watts[3]}
    if not rows:
        raise UnitsError(f"{path} lists no instance")
    return rows


def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise UnitsError(f"cannot open {path}: {error.strerror}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {pin: way.lower() for pin, way in
                    re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", macro.group(2), re.M | re.S)}
            directions[macro.group(1)] = {re.sub(r"\[\d+\]$", "", pin): way for pin, way in pins.items()}
    if not directions:
        raise UnitsError("the LEF files give no MACRO")
    return directions


def read_netlist(path):
    """(ports {name: direction}, instances {name: (cell, {pin: [nets]})}) of a flat netlist."""
    try:
        text = path.read_text()
    except OSError as error:
        raise UnitsError(f"cannot open {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise UnitsError(f"{path} holds {len(modules)} modules, and a flat netlist is needed")
    ports = {}
    instances = {}
    for statement in modules[0].split(";")[1:]:
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("wire", "assign", "endmodule", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", re.sub(r"\[[^\]]*\]", "", statement[len(words[0]):])):
                ports[name.lstrip("\\")] = words[0]
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            raise UnitsError(f"{path}: cannot read the statement {statement[:80]!r}")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            bits = nets.strip("{} ").split(",") if nets.startswith("{") else [nets]
            pins.setdefault(pin, []).extend(net.strip().lstrip("\\").strip() for net in bits if net.strip())
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return ports, instances


def unit_of(name):
    head = name.split(".")[0]
    head = re.sub(r"\[.*$", "", head)
    if head in UNIT_NAMES:
        return UNIT_NAMES[head]
    for pattern, unit in PLAIN_UNITS:
        if pattern.search(name):
            return unit
    if head.startswith("u_"):
        return head[2:].replace("_", " ")
    return None


def kind_of(cell, is_block):
    if SRAM.match(cell):
        return "sram"
    if is_block:
        return "block"
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def attribute(netlist, directions, rows):
    """Unit and kind of every instance. Named registers keep the unit of their name, clock tree cells are found
    behind the clock pins, and every other cell is shared among the units whose inputs it feeds."""
    ports, instances = netlist
    # Fill, tap and decap cells are in the table but not in the netlist.
    missing = sorted(name for name in rows if name not in instances and not PHYSICAL.match(rows[name]["cell"]))
    if missing:
        raise UnitsError(f"the netlist lacks {len(missing)} instances of the table, such as {missing[0]}")

    kinds, drivers, loads = {}, {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise UnitsError(f"no LEF gives the pins of {cell} ({name})")
        kinds[name] = kind_of(cell, not STANDARD.search(cell) and not SRAM.match(cell))
        for pin, nets in pins.items():
            way = directions[cell].get(pin)
            if way is None:
                raise UnitsError(f"{cell} has no pin {pin} in its LEF ({name})")
            for net in nets:
                if way == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Clock tree: every cell met going back from a clock pin, through clock gates by their clock input.
    tree = set()
    pending = [net for name, (cell, pins) in instances.items() if kinds[name] != "logic"
               for pin, nets in pins.items() if pin in CLOCK_PINS for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        source = drivers[net][0]
        if kinds[source] == "logic":
            tree.add(source)
            pending.extend(net for pin, nets in instances[source][1].items()
                           if directions[instances[source][0]].get(pin) != "output" for net in nets)
        elif kinds[source] == "clock gate":
            pending.extend(instances[source][1].get("CLK", []))

    # Each remaining cell serves the units whose registers, gates, SRAMs, blocks or ports it reaches.
    served = {}

    def reach(name):
        if name in served:
            return served[name]
        served[name] = frozenset()
        units = set()
        for pin, nets in instances[name][1].items():
            if directions[instances[name][0]].get(pin) != "output":
                continue
            for net in nets:
                if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                    units.add("port buffers")
                for load, load_pin in loads.get(net, []):
                    kind = kinds[load]
                    if kind == "logic" and load not in tree:
                        units |= reach(load)
                    elif kind == "register" or kind == "clock gate" and load_pin not in CLOCK_PINS:
                        units.add(unit_of(load) or "unnamed registers")
                    elif kind == "sram":
                        units.add(unit_of(load) or "SRAM ports")
                    elif kind == "block":
                        units.add("repeaters")
        served[name] = frozenset(units)
        return served[name]

    sys.setrecursionlimit(max(10000, 4 * len(instances)))
    shares = {}
    for name in rows:
        kind = kinds.get(name, "physical")
        if name in tree:
            shares[name] = ("clock tree", {"clock tree": 1.0})
        elif kind == "logic":
            own = unit_of(name)
            units = sorted(reach(name)) if own is None else [own]
            if not units:
                units = ["unconnected"]
            shares[name] = ("logic", {unit: 1.0 / len(units) for unit in units})
        elif kind == "sram":
            bank = re.search(r"u_sram_(\w+)", name)
            shares[name] = (kind, {f"SRAM {bank.group(1) if bank else name}": 1.0})
        elif kind == "block":
            shares[name] = (kind, {name.removeprefix("u_").replace("_", " "): 1.0})
        elif kind == "physical":
            shares[name] = (kind, {"fill, tap and decap": 1.0})
        else:
            shares[name] = (kind, {unit_of(name) or f"unnamed {kind}s": 1.0})
    return shares


def activity_of(path, instance, pins):
    """{pin: (toggles per second, share of time high)} from the run's activity script."""
    try:
        text = path.read_text()
    except OSError:
        return {}
    found = {}
    for pin in pins:
        match = re.search(r"::so::activity\(" + re.escape(f"{instance}.{pin}") + r"\)\"? \{(\S+) (\S+)\}", text)
        if match:
            found[pin] = (float(match.group(1)), float(match.group(2)))
    return found


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def print_groups(report, name):
    figures = report["figures"]
    print(f"GROUPS {name} ({report.get('verdict', '?')})")
    for figure in GROUP_FIGURES + OTHER_FIGURES:
        if figure in figures:
            print(f"  {figure:<24}{figures[figure]:>12.4f}")
    for check in ("power", "ir"):
        items = report.get("checks", {}).get(check, {}).get("items", [])
        for item in items:
            print(f"  {check}/{item['name']}: {item['status']}, {item['text']}")


def print_units(rows, shares, total_mw):
    table = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(float)
    physical = 0
    for name, row in rows.items():
        kind, units = shares[name]
        if kind == "physical" and row["total"] == 0:
            physical += 1
            continue
        if kind == "block":
            continue
        column = {"register": "registers", "clock gate": "clock gates", "logic": "logic",
                  "clock tree": "logic", "sram": "view", "block": "view", "physical": "logic"}[kind]
        for unit, share in units.items():
            table[unit][column] += share * row["total"]
            table[unit]["leakage"] += share * row["leakage"]
            cells[unit] += share
    print("UNITS (instance power of the table, without macro_mw or the blocks' own runs)")
    print(f"  {'unit':<22}{'cells':>8}{'registers':>11}{'gates':>9}{'logic':>9}{'view':>9}{'total mW':>10}{'share':>8}")
    order = sorted(table, key=lambda unit: -sum(table[unit][column] for column in
                                                ("registers", "clock gates", "logic", "view")))
    for unit in order:
        values = table[unit]
        total = sum(values[column] for column in ("registers", "clock gates", "logic", "view"))
        print(f"  {unit:<22}{cells[unit]:>8.0f}{milliwatts(values['registers']):>11}"
              f"{milliwatts(values['clock gates'])}{milliwatts(values['logic'])}{milliwatts(values['view'])}"
              f"{milliwatts(total):>10}{100 * total * 1e3 / total_mw:>7.1f}%")
    listed = sum(row["total"] for name, row in rows.items() if shares[name][0] != "block")
    print(f"  {'all instances':<22}{sum(cells.values()):>8.0f}{'':>38}{milliwatts(listed):>10}"
          f"   ({physical} fill and tap cells without power left out)")


def print_clock(rows, shares, figures):
    tree = [row for name, row in rows.items() if shares[name][0] == "clock tree"]
    gates = sorted((name, row) for name, row in rows.items() if shares[name][0] == "clock gate")
    print("CLOCK")
    print(f"  {'tree buffers and inverters':<40}{len(tree):>6}{milliwatts(sum(row['total'] for row in tree))}")
    for name, row in gates:
        print(f"  {name:<40}{row['cell']:>22}{milliwatts(row['total'])}")
    together = sum(row["total"] for row in tree) + sum(row["total"] for _, row in gates)
    print(f"  {'tree and gates':<40}{len(tree) + len(gates):>6}{milliwatts(together)}"
          f"   (clock_power_mw {figures['clock_power_mw']:.3f})")


def print_macros(rows, shares, run, macro_mw):
    srams = sorted(name for name in rows if shares[name][0] == "sram")
    if srams:
        print(f"SRAMS (view power; sign-off adds {macro_mw:g} mW to each)")
        print(f"  {'instance':<38}{'internal':>9}{'switch':>9}{'leakage':>9}{'view':>9}{'counted':>9}  use (ce_in, we_in)")
        for name in srams:
            row = rows[name]
            pins = activity_of(run / "activity" / "activity.tcl", name, ("ce_in", "we_in"))
            ce, we = pins.get("ce_in", (0.0, 0.0)), pins.get("we_in", (0.0, 0.0))
            # ce_in is high for reads and writes alike, we_in for writes alone.
            use = " and ".join(word for word, high in (("read", ce[1] - we[1] > 1e-3), ("written", we[1] > 0)) if high)
            use = (use or "idle") if pins else "activity not found"
            print(f"  {name:<38}{milliwatts(row['internal'])}{milliwatts(row['switching'])}"
                  f"{milliwatts(row['leakage'])}{milliwatts(row['total'])}{row['total'] * 1e3 + macro_mw:9.3f}"
                  f"  {use} (high {ce[1]:.3f}, {we[1]:.3f})")
    blocks = sorted(name for name in rows if shares[name][0] == "block")
    return blocks


def print_leakage(rows):
    groups = defaultdict(lambda: [0, 0.0])
    for row in rows.values():
        if PHYSICAL.match(row["cell"]) and row["total"] == 0:
            continue
        match = STANDARD.search(row["cell"])
        group = VT_NAMES[match.group(1)] if match else "macros"
        groups[group][0] += 1
        groups[group][1] += row["leakage"]
    total = sum(watts for _, watts in groups.values())
    print("LEAKAGE BY VT")
    for group in ("LVT", "RVT", "SLVT", "macros"):
        count, watts = groups.get(group, (0, 0.0))
        print(f"  {group:<8}{count:>8}{watts * 1e6:>12.2f} uW{100 * watts / total if total else 0:>7.1f}%")


def drops(report):
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"\s*([\d.]+) %", item["text"])
        if match and value:
            found[match.group(1)] = float(value.group(1))
    return found


def read_record(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise UnitsError(f"cannot open {path}: {error.strerror}")
    if not lines or lines[0].split(",") != ["name", "figure", "value"]:
        raise UnitsError(f"{path} line 1: expected the header name,figure,value")
    record = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 3:
            raise UnitsError(f"{path} line {number}: {len(fields)} fields, not 3")
        record[(fields[0], fields[1])] = fields[2]
    return record


def summary(runs, record_path):
    record = read_record(record_path)
    print(f"{'run':<34}{'window ns':>11}{'power mW':>10}{'whole-run':>11}{'change':>8}{'clock':>8}{'macro':>8}"
          f"{'VDD %':>8}{'VSS %':>8}")
    for run in runs:
        report = read_report(Path(run) / "report.json")
        figures, found = report["figures"], drops(report)
        if "VDD" not in found or "VSS" not in found:
            raise UnitsError(f"{run}/report.json has no drop on VDD and VSS")
        level = re.sub(r"_(traffic|load|whole)$", "", report.get("name", Path(run).name))
        whole = record.get((level, "power_mw"))
        change = f"{100 * (figures['power_mw'] / float(whole) - 1):+7.1f}%" if whole else f"{'':>8}"
        print(f"{report.get('name', Path(run).name):<34}{figures.get('workload_ns', 0):>11.1f}{figures['power_mw']:>10.3f}"
              f"{float(whole) if whole else float('nan'):>11.3f}{change}{figures['clock_power_mw']:>8.3f}"
              f"{figures['macro_power_mw']:>8.3f}{found['VDD']:>8.3f}{found['VSS']:>8.3f}")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit, clock and Vt.")
    parser.add_argument("run", nargs="+", help="output folder of a signoff run with the power check")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the pins of the cells and macros")
    parser.add_argument("--instances", help="default: RUN/power/instances.tsv")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="power.macro_mw of each SRAM")
    parser.add_argument("--summary", metavar="RECORD", help="one line for each run, beside its power_mw in RECORD")
    arguments = parser.parse_args()

    if arguments.summary:
        try:
            summary(arguments.run, arguments.summary)
        except UnitsError as error:
            print(f"power_units FAIL {error}")
            return 1
        return 0
    if len(arguments.run) != 1:
        parser.error("the tables take one run")

    run = Path(arguments.run[0])
    try:
        rows = read_instances(Path(arguments.instances or run / "power" / "instances.tsv"))
        report = read_report(run / "report.json")
        if not arguments.lef:
            raise UnitsError("give the LEF files with --lef")
        shares = attribute(read_netlist(run / "layout" / "final.v"), read_directions(arguments.lef), rows)
    except UnitsError as error:
        print(f"power_units FAIL {error}")
        return 1

    figures = report["figures"]
    print_groups(report, report.get("name", run.name))
    print_units(rows, shares, figures["power_mw"])
    print_clock(rows, shares, figures)
    blocks = print_macros(rows, shares, run, arguments.macro_mw)
    print_leakage(rows)

    if blocks:
        own = sum(row["total"] for name, row in rows.items() if name not in blocks) * 1e3
        parts = figures["power_mw"] - own
        print("TOP AND PARTITIONS")
        print(f"  {'top own instances':<28}{own:>10.3f} mW {100 * own / figures['power_mw']:>6.1f}%")
        print(f"  {f'{len(blocks)} partitions':<28}{parts:>10.3f} mW {100 * parts / figures['power_mw']:>6.1f}%"
              f"   ({parts / len(blocks):.3f} mW each)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
