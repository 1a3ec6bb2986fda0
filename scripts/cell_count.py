#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_list import (MAX_SLVT_SHARE, LibertyError, ban_reason, is_physical,  # noqa: E402
                       read_lef_classes, read_libraries, read_text)

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*(\.[0-9]+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(\\.|[^"\\])*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/'?~&|^!<>])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            result.append((kind, match.group()))
        position = match.end()
    return result


def skip_parentheses(items, index):
    depth = 0
    while index < len(items):
        if items[index][1] == "(":
            depth += 1
        elif items[index][1] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError("unbalanced parentheses")


def parse_statement(statement, instances):
    words = [word for _, word in statement]
    if words[0] in DECLARATIONS:
        return
    if statement[0][0] not in ("name", "escaped"):
        raise NetlistError(f"unexpected statement starting {' '.join(words[:6])}")
    master = words[0]
    index = 1
    if index < len(words) and words[index] == "#":
        index = skip_parentheses(statement, index + 1)
    while True:
        if index >= len(words) or statement[index][0] not in ("name", "escaped"):
            raise NetlistError(f"instance of {master} without a name")
        index += 1
        if index < len(words) and words[index] == "[":
            raise NetlistError(f"instance array of {master} is not supported")
        if index >= len(words) or words[index] != "(":
            raise NetlistError(f"instance of {master} without connections")
        index = skip_parentheses(statement, index)
        instances[master] += 1
        if index == len(words):
            return
        if words[index] != ",":
            raise NetlistError(f"unexpected {words[index]!r} after an instance of {master}")
        index += 1


def read_netlist(path):
    items = tokens(read_text(path))
    modules = {}
    index = 0
    while index < len(items):
        word = items[index][1]
        if word != "module":
            raise NetlistError(f"expected module, found {word!r}")
        if index + 1 >= len(items):
            raise NetlistError("module without a name")
        name = items[index + 1][1]
        instances = Counter()
        index += 2
        while index < len(items) and items[index][1] != ";":
            index = skip_parentheses(items, index) if items[index][1] == "(" else index + 1
        index += 1
        statement = []
        while True:
            if index >= len(items):
                raise NetlistError(f"module {name} has no endmodule")
            word = items[index][1]
            if word == "endmodule":
                if statement:
                    raise NetlistError(f"module {name} ends inside a statement")
                index += 1
                break
            if word == ";":
                if statement:
                    parse_statement(statement, instances)
                statement = []
            elif word == "(" and statement:
                end = skip_parentheses(items, index)
                statement.extend(items[index:end])
                index = end
                continue
            else:
                statement.append(items[index])
            index += 1
        if name in modules:
            raise NetlistError(f"module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, top, cells, lef_classes):
    counts = Counter()

    def walk(name, factor, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for master, number in modules[name].items():
            if master in modules:
                walk(master, factor * number, path + (name,))
            elif master in cells or master in lef_classes:
                counts[master] += factor * number
            else:
                raise NetlistError(f"unknown cell or module {master} in {name}")

    walk(top, 1, ())
    return counts


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        return top
    used = {master for instances in modules.values() for master in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"give --top, candidates: {' '.join(roots) or 'none'}")
    return roots[0]


def main():
    parser = argparse.ArgumentParser(description="Count banned and SLVT cells in a netlist.")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=100 * MAX_SLVT_SHARE, help="percent")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        cells = read_libraries(args.lib)
        lef_classes = read_lef_classes(args.lef)
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
        counts = flatten(modules, top, cells, lef_classes)
    except (OSError, LibertyError, NetlistError) as error:
        print(f"cell_count: {args.netlist}: {error}", file=sys.stderr)
        return 2

    # The share counts logic cells, flops and clock gates. Taps, fillers and macros are left out.
    logic = Counter()
    physical = Counter()
    macros = Counter()
    for master, number in counts.items():
        cell = cells.get(master)
        if is_physical(master, lef_classes) or cell is None:
            physical[master] += number
        elif cell.vt:
            logic[master] += number
        else:
            macros[master] += number
    total = sum(logic.values())
    if total == 0:
        print(f"cell_count: {args.netlist}: no standard cell instance", file=sys.stderr)
        return 2
    by_vt = Counter()
    for master, number in logic.items():
        by_vt[cells[master].vt] += number
    area = sum(cells[master].area * number for master, number in logic.items())
    macro_area = sum(cells[master].area * number for master, number in macros.items())
    flops = sum(number for master, number in logic.items() if cells[master].kind == "flop")
    banned = {master: ban_reason(cells[master]) for master in logic if ban_reason(cells[master])}
    banned_instances = sum(logic[master] for master in banned)
    slvt_share = 100.0 * by_vt["SLVT"] / total

    print(f"netlist       {args.netlist} (top {top})")
    print(f"cells         {total}")
    print(f"flops         {flops}")
    print(f"area_um2      {area:.1f}")
    print(f"macros        {sum(macros.values())} ({macro_area:.1f} um2)")
    print(f"physical      {sum(physical.values())}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if by_vt[vt]:
            print(f"{vt.lower():<13} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)")
    print(f"slvt_share    {slvt_share:.1f}% (limit {args.max_slvt:.0f}%)")
    print(f"banned        {banned_instances}")
    for master, reason in sorted(banned.items()):
        print(f"  {logic[master]:6d}  {master}  {reason}")

    failed = False
    if banned_instances:
        print(f"cell_count: FAIL {banned_instances} banned instances", file=sys.stderr)
        failed = True
    if slvt_share > args.max_slvt:
        print(f"cell_count: FAIL SLVT share {slvt_share:.1f}% above {args.max_slvt:.0f}%", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
