#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def net_entries(text):
    """Return the text before NETS, the entries by name in order, and the text after."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("def_splice: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if "".join(entries[name] for name in order) != body:
        sys.exit("def_splice: the NETS section holds text outside net entries")
    return text[:start.end()], order, entries, text[end.start():]


def connections(entry):
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--routed", required=True, help="DEF after the ECO's route")
    parser.add_argument("--keep", required=True, help="nets whose new wiring is kept, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    keep = set(Path(args.keep).read_text().split())
    _, _, start, _ = net_entries(Path(args.start).read_text())
    head, order, routed, tail = net_entries(Path(args.routed).read_text())

    missing = sorted(set(start) - set(routed))
    if missing:
        sys.exit(f"def_splice: nets of the start database are gone: {' '.join(missing[:10])}")
    unknown = sorted(name for name in keep if name not in routed)
    if unknown:
        sys.exit(f"def_splice: nets to keep are not in the routed DEF: {' '.join(unknown)}")

    restored = 0
    for name in order:
        if name in keep:
            continue
        if name not in start:
            sys.exit(f"def_splice: new net {name} is not among the rerouted nets")
        if connections(routed[name]) != connections(start[name]):
            sys.exit(f"def_splice: the pins of net {name} changed, but it is not among the rerouted nets")
        if routed[name] != start[name]:
            restored += 1
        routed[name] = start[name]

    Path(args.out).write_text(head + "".join(routed[name] for name in order) + tail)
    print(f"def_splice: {len(keep)} nets keep their new wiring, {restored} others got the start wiring back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
