#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

MAX_SLVT_SHARE = 0.28
VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "DECAP"}

FRACTIONAL_DRIVE = re.compile(r"x[0-9]*p[0-9]+[A-Za-z]*$")
AND_OR_FORM = re.compile(r"^(AOI?[0-9]|OAI?[0-9]|[AO][0-9]+[AO][0-9])")
CELL_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>[A-Z]+)$")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, area, inputs, kind, source):
        self.name = name
        self.area = area
        self.inputs = inputs
        self.kind = kind            # logic, flop, latch, icg
        self.source = source

    @property
    def base(self):
        match = CELL_SUFFIX.match(self.name)
        return match.group("base") if match else self.name

    @property
    def vt(self):
        match = CELL_SUFFIX.match(self.name)
        return VT_BY_SUFFIX.get(match.group("vt"), "") if match else ""

    @property
    def sequential(self):
        return self.kind != "logic"


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def strip_comments(text):
    # Long quoted strings are table values and only slow the searches down.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r'"[^"]*"', lambda string: string.group() if len(string.group()) < 40 else '""', text)


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise LibertyError("unbalanced braces")


def read_liberty(path):
    text = strip_comments(read_text(path))
    if not re.search(r"^\s*library\s*\(", text, flags=re.M):
        raise LibertyError(f"{path}: no library group")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        end = group_end(text, match.end() - 1)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([-0-9.eE+]+)", body)
        if area is None:
            raise LibertyError(f"{path}: cell {match.group(1)} has no area")
        inputs = 0
        for pin in re.finditer(r"\bpin\s*\(\s*\"?[\w$\[\]]+\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end() - 1)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "input":
                inputs += 1
        if re.search(r"\bclock_gating_integrated_cell\s*:", body):
            kind = "icg"
        elif re.search(r"\b(ff|ff_bank)\s*\(", body):
            kind = "flop"
        elif re.search(r"\b(latch|latch_bank)\s*\(", body):
            kind = "latch"
        else:
            kind = "logic"
        cells[match.group(1)] = Cell(match.group(1), float(area.group(1)), inputs, kind, str(path))
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return cells


def read_libraries(paths):
    cells = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            cells.setdefault(name, cell)
    return cells


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                classes[name] = ""
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:2] == ["END", name]:
                name = None
    return classes


def is_physical(name, lef_classes):
    words = lef_classes.get(name, "").split()
    return len(words) >= 2 and words[0] == "CORE" and words[1] in PHYSICAL_CLASSES


def ban_reason(cell):
    if FRACTIONAL_DRIVE.search(cell.base):
        return "fractional drive"
    if AND_OR_FORM.match(cell.base) and cell.inputs > 6:
        return f"AND-OR/OR-AND gate with {cell.inputs} inputs"
    if cell.kind == "latch":
        return "latch"
    if cell.sequential and cell.vt == "SLVT":
        return "SLVT sequential"
    return None


def banned_cells(cells):
    return {name: reason for name, cell in sorted(cells.items())
            if (reason := ban_reason(cell)) is not None}


def compress(banned, cells):
    # One wildcard per base name where every threshold flavour of it is banned.
    flavours = {}
    for name, cell in cells.items():
        flavours.setdefault(cell.base, set()).add(name)
    patterns = []
    done = set()
    for name in sorted(banned):
        base = cells[name].base
        if base in done:
            continue
        if flavours[base] <= banned.keys() and CELL_SUFFIX.match(name):
            patterns.append(f"{base}_ASAP7_75t_*")
            done.add(base)
        else:
            patterns.append(name)
    for pattern in patterns:
        hits = {name for name in cells if fnmatch.fnmatchcase(name, pattern)}
        if not hits or not hits <= banned.keys():
            raise LibertyError(f"pattern {pattern} does not cover banned cells alone")
    covered = {name for name in cells for pattern in patterns if fnmatch.fnmatchcase(name, pattern)}
    if covered != banned.keys():
        raise LibertyError("patterns miss banned cells")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Write the restricted cell list from Liberty.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    try:
        cells = read_libraries(args.liberty)
        banned = banned_cells(cells)
        patterns = compress(banned, cells)
    except (OSError, LibertyError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 2
    if not banned:
        print("cell_list: no banned cell found, the rules matched nothing", file=sys.stderr)
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in banned))
    (out / "dont_use.patterns").write_text("".join(f"{pattern}\n" for pattern in patterns))
    with open(out / "dont_use.reasons.tsv", "w") as handle:
        for name, reason in banned.items():
            handle.write(f"{name}\t{reason}\n")

    reasons = {}
    for reason in banned.values():
        key = reason.split(" with ")[0]
        reasons[key] = reasons.get(key, 0) + 1
    print(f"cell_list: {len(cells)} cells read, {len(banned)} banned, {len(patterns)} patterns")
    for reason, count in sorted(reasons.items()):
        print(f"  {count:4d}  {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
