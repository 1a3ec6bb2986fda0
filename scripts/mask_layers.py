#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db


def fail(message, status=2):
    print(f"mask_layers FAIL {message}")
    sys.exit(status)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Compare two layouts layer by layer and cell by cell, and fail if a base layer differs.")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/KLayout/asap7.lyp"),
                        help="KLayout layer properties that name the layers")
    parser.add_argument("--top", help="top cell, by default the only top cell of the first layout")
    parser.add_argument("--out", help="table of every layer and its result")
    parser.add_argument("before")
    parser.add_argument("after")
    return parser.parse_args()


# LAYER MAP
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        found = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if found:
            # Names read "19 / 0 M1 drawing", so the numbers in front are dropped.
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        fail(f"no layer in the layer map {path}")
    return names


def classify(names):
    levels = {}
    for key, name in names.items():
        found = re.match(r"([MV])(\d+)$", name.split()[0]) if name else None
        if found:
            levels[key] = (found.group(1), int(found.group(2)))
    metals = [number for kind, number in levels.values() if kind == "M"]
    if not metals:
        fail("the layer map names no metal layer")
    first_metal = min(metals)

    # Only the metals and vias from the first metal up are routing layers. V0 sits below M1, and
    # marker layers (boundary, text, die area) are kept with the base layers because a metal-only
    # change never touches them either.
    return {key: "metal" if key in levels and levels[key][1] >= first_metal else "base" for key in names}


def label(key, names):
    name = names.get(key)
    return f"{key[0]}/{key[1]} {name}" if name else f"{key[0]}/{key[1]}"


def labels(keys, names):
    return ", ".join(label(key, names) for key in keys) or "none"


# LAYOUTS
class Side:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no layout {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        self.indexes = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                        for index in self.layout.layer_indexes()}
        self.cell_names = [self.layout.cell(index).name for index in range(self.layout.cells())]
        self.carried = {}

    def hierarchy(self, top_name):
        top = self.layout.cell(top_name)
        return {self.cell_names[index]: self.layout.cell(index)
                for index in [top.cell_index()] + list(top.called_cells())}

    def shapes(self, cell, key, empty):
        return cell.shapes(self.indexes[key]) if key in self.indexes else empty

    def instances(self, cell):
        # The text of an instance ("#12 r90 4200,1080" with any array steps) is the quickest key
        # to build in bulk. Its cell index differs between layouts, so it is swapped for the name.
        keys = {}
        for text, count in Counter(str(instance.cell_inst) for instance in cell.each_inst()).items():
            index, _, place = text.partition(" ")
            key = (self.cell_names[int(index[1:])], place)
            keys[key] = keys.get(key, 0) + count
        return keys

    def changed_boxes(self, cell, changed):
        for instance in cell.each_inst():
            index, _, place = str(instance.cell_inst).partition(" ")
            name = self.cell_names[int(index[1:])]
            if (name, place) in changed:
                yield name, instance.bbox()

    def flat(self, cell, key, window):
        if key not in self.indexes:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, cell, self.indexes[key], window, False))

    def layers_of(self, name):
        if name not in self.carried:
            cell = self.layout.cell(name)
            self.carried[name] = {key for key, index in self.indexes.items() if not cell.bbox(index).empty()}
        return self.carried[name]


def text_keys(shapes):
    return Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def main():
    arguments = parse_arguments()
    started = time.time()

    names = read_layer_map(arguments.layers)
    kinds = classify(names)
    base = sorted(key for key, kind in kinds.items() if kind == "base")
    print(f"mask_layers base layers ({len(base)}): {', '.join(label(key, names) for key in base)}")

    before = Side(arguments.before)
    after = Side(arguments.after)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        fail(f"database units differ ({before.layout.dbu:g} and {after.layout.dbu:g} um)")
    dbu = before.layout.dbu

    top_name = arguments.top
    if not top_name:
        tops = before.layout.top_cells()
        if len(tops) != 1:
            fail(f"{before.path} has {len(tops)} top cells, so --top must name one")
        top_name = tops[0].name
    for side in (before, after):
        if not side.layout.has_cell(top_name):
            fail(f"no cell {top_name} in {side.path}")

    before_cells = before.hierarchy(top_name)
    after_cells = after.hierarchy(top_name)
    keys = sorted(set(before.indexes) | set(after.indexes))
    empty = db.Shapes()

    cells = defaultdict(set)
    xor_shapes = Counter()
    xor_area = Counter()
    texts = Counter()
    moved = {"added": Counter(), "removed": Counter()}
    windows = defaultdict(db.Region)
    changed_instances = {}
    placement = defaultdict(Counter)
    compared = 0

    for name in sorted(set(before_cells) & set(after_cells)):
        old = before_cells[name]
        new = after_cells[name]

        # OWN SHAPES
        for key in keys:
            old_shapes = before.shapes(old, key, empty)
            new_shapes = after.shapes(new, key, empty)
            if old_shapes.is_empty() and new_shapes.is_empty():
                continue
            compared += old_shapes.size() + new_shapes.size()
            xor = (db.Region(old_shapes) ^ db.Region(new_shapes)).merged()
            old_texts = text_keys(old_shapes)
            new_texts = text_keys(new_shapes)
            text_change = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            if xor.is_empty() and not text_change:
                continue
            cells[key].add(name)
            xor_shapes[key] += xor.count()
            xor_area[key] += xor.area()
            texts[key] += text_change
            windows[(name, key)] += xor

        # INSTANCES
        # A changed instance counts on every layer its cell carries. One of a cell with a base
        # layer, or with no layer at all, is a placement change. A via cell carries metal layers
        # only, so its instances are routing and may change.
        old_instances = before.instances(old)
        new_instances = after.instances(new)
        compared += sum(old_instances.values()) + sum(new_instances.values())
        if old_instances == new_instances:
            continue
        removed = Counter(old_instances) - Counter(new_instances)
        added = Counter(new_instances) - Counter(old_instances)
        changed_instances[name] = (removed, added)
        for side, change, extra in ((before, "removed", removed), (after, "added", added)):
            by_child = Counter()
            for (child, _), count in extra.items():
                by_child[child] += count
            for child, count in by_child.items():
                carried = side.layers_of(child)
                for key in carried:
                    cells[key].add(name)
                    moved[change][key] += count
                if not carried or any(kinds.get(key, "unmapped") != "metal" for key in carried):
                    placement[(name, change)][child] += count

    if compared == 0:
        fail(f"nothing to compare under {top_name}")
    bad = sorted(key for key in cells if kinds.get(key, "unmapped") != "metal")

    # FLAT CHECK OF THE METAL LAYERS
    # The cell by cell comparison never misses a difference, but it reports a layer on which a
    # via cell's pad lands inside an unchanged pin, or a new wire lies over an old pad, although
    # the flat layer and so its mask are the same. Each such layer is flattened in the changed
    # area only, and only when the change is metal-only, because then the list of masks counts.
    flat = {}
    if not bad and not placement:
        for name, (removed, added) in changed_instances.items():
            for side, cell, extra in ((before, before_cells[name], removed), (after, after_cells[name], added)):
                for child, box in side.changed_boxes(cell, extra):
                    for key in side.layers_of(child):
                        windows[(name, key)].insert(box)
        for key in sorted(cells):
            shapes = 0
            area = 0
            for name in sorted(cells[key]):
                window = windows[(name, key)].merged()
                if window.is_empty():
                    continue
                xor = ((before.flat(before_cells[name], key, window) ^ after.flat(after_cells[name], key, window))
                       & window).merged()
                shapes += xor.count()
                area += xor.area()
                flat[key] = (shapes, area * dbu * dbu)

    # LAYERS
    same = [key for key in sorted(cells) if key in flat and flat[key][0] == 0 and not texts[key]]
    differing = [key for key in sorted(cells) if key not in same]
    rows = []
    for key in keys:
        where = sorted(cells.get(key, ()))
        state = "no" if not where else "hierarchy only" if key in same else "yes"
        rows.append((key, kinds.get(key, "unmapped"), state, where, xor_shapes[key], xor_area[key] * dbu * dbu,
                     texts[key], moved["added"][key], moved["removed"][key], flat.get(key)))
    for key, kind, state, where, shapes, area, text_count, plus, minus, flat_xor in rows:
        if not where:
            continue
        parts = []
        if shapes:
            parts.append(f"xor {shapes} shapes {area:.4f} um2")
        if text_count:
            parts.append(f"{text_count} texts")
        if plus or minus:
            parts.append(f"instances {plus} added {minus} removed")
        if flat_xor:
            parts.append(f"flat xor {flat_xor[0]} shapes {flat_xor[1]:.4f} um2")
        verb = "same when flat" if key in same else "differs"
        print(f"mask_layers {verb} {label(key, names)} [{kind}] in {' '.join(where)}: {', '.join(parts)}")

    # PLACEMENT
    for (parent, change), children in sorted(placement.items()):
        listed = ", ".join(f"{child} {count}" for child, count in children.most_common(5))
        more = f" and {len(children) - 5} more" if len(children) > 5 else ""
        print(f"mask_layers placement {parent}: {sum(children.values())} instances of {len(children)} cells "
              f"{change} ({listed}{more})")

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("layer\tname\tclass\tdiffers\tcells\txor_shapes\txor_area_um2\ttexts\t"
                         "instances_added\tinstances_removed\tflat_xor_shapes\tflat_xor_area_um2\n")
            for key, kind, state, where, shapes, area, text_count, plus, minus, flat_xor in rows:
                flat_text = f"{flat_xor[0]}\t{flat_xor[1]:.4f}" if flat_xor else "-\t-"
                handle.write(f"{key[0]}/{key[1]}\t{names.get(key, '')}\t{kind}\t{state}\t{','.join(where) or '-'}\t"
                             f"{shapes}\t{area:.4f}\t{text_count}\t{plus}\t{minus}\t{flat_text}\n")

    # VERDICT
    metal = [key for key in differing if key not in bad]
    placed = sum(sum(children.values()) for children in placement.values())
    summary = f"{len(differing)} of {len(keys)} layers differ under {top_name}, metal: {labels(metal, names)}"
    elapsed = time.time() - started
    if bad or placed:
        print(f"mask_layers FAIL {summary}, base or unmapped: {labels(bad, names)}, "
              f"placement changes: {placed} instances ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"mask_layers PASS {summary}, no base layer differs ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
