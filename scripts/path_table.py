#!/usr/bin/env python3
"""Setup endpoints of a path dump by class, with the worst path of each class and the SLVT
share of the cells on the listed paths."""
import argparse
import csv
import re
import sys

# The first class whose pattern matches wins. Names inside a partition copy are matched without
# the copy's instance path.
PARTITION_CLASSES = [
    ("clock gates", None, r"u_icg/ENA$"),
    ("SRAM inputs", None, r"u_sram_bank\d\.u_macro/"),
    ("partition pins", r"^[^/.]+(\[\d+\])?$", None),
    ("partition pins", None, r"^[^/.]+(\[\d+\])?$"),
    ("SRAM read into the weight register", r"u_sram_bank\d\.u_macro/", None),
    ("SRAM read into the weight register", None, r"^u_weight_bank\.weight_word"),
    ("weight distribution", None, r"^u_mac_array\.(lane_weight|bias_operand_stage)"),
    ("multiply slot", None, r"^u_mac_array\.lane_product"),
    ("reduce and accumulate", None, r"accumulator"),
    ("requantize and operand select", None, r"^u_act_buffer\.|^u_mac_array\.lane_operand"),
    ("partition control", None, None),
]

TOP_CLASSES = [
    ("top port paths", r"^[^/.]+(\[\d+\])?$", None),
    ("top port paths", None, r"^[^/.]+(\[\d+\])?$"),
    ("hop into a partition", r"^(?!u_partition_)", r"^u_partition_\d/"),
    ("hop out of a partition", r"^u_partition_\d/", r"^(?!u_partition_)"),
    ("top input stage", r"^u_input_stage\.", r"^u_input_stage\."),
    ("top other", None, None),
]


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["start_clock"] != row["end_clock"] and "-" not in (row["start_clock"], row["end_clock"]):
        return f"crossing {row['start_clock']} to {row['end_clock']}"
    inside = r"^u_partition_\d/"
    if re.match(inside, start) and re.match(inside, end):
        start = re.sub(inside, "", start)
        end = re.sub(inside, "", end)
        classes = PARTITION_CLASSES
    elif re.match(inside, start) or re.match(inside, end):
        classes = TOP_CLASSES
    else:
        classes = PARTITION_CLASSES if row.get("level") == "partition" else TOP_CLASSES
    for name, start_pattern, end_pattern in classes:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "unclassified"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("dump", help="path dump of scripts/path_classes.tcl")
    args = parser.parse_args()

    try:
        with open(args.dump) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"path_table FAIL {error}")
    if not rows:
        sys.exit(f"path_table FAIL {args.dump} holds no endpoint")
    expected = {"endpoint", "startpoint", "start_clock", "end_clock", "slack_ps", "launch_ps",
                "capture_ps", "cell_ps", "wire_ps", "depth", "cells"}
    if not expected <= set(rows[0]):
        sys.exit(f"path_table FAIL {args.dump} lacks columns {sorted(expected - set(rows[0]))}")

    classes = {}
    for row in rows:
        row["level"] = args.level
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"path_table FAIL cannot read the slack of {row['endpoint']}")
        name = classify(row)
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None, "cells": 0, "slvt": 0})
        entry["count"] += 1
        cells = [cell for cell in row["cells"].split(",") if cell]
        entry["cells"] += len(cells)
        entry["slvt"] += sum(cell.endswith("_SL") for cell in cells)
        entry["failing"] += row["slack"] < 0
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row

    if args.title:
        print(args.title)
    print(f"{'class':36} {'endpoints':>9} {'failing':>7} {'worst':>8} {'cells':>6} {'wires':>6} "
          f"{'launch':>6} {'capture':>7} {'depth':>5} {'slvt':>5}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        share = entry["slvt"] / entry["cells"] if entry["cells"] else 0.0
        print(f"{name:36} {entry['count']:9d} {entry['failing']:7d} {worst['slack']:8.1f} "
              f"{float(worst['cell_ps']):6.1f} {float(worst['wire_ps']):6.1f} {float(worst['launch_ps']):6.1f} "
              f"{float(worst['capture_ps']):7.1f} {worst['depth']:>5} {share:5.0%}  {worst['startpoint']} -> {worst['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
