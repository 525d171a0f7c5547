#!/usr/bin/env python3
# Mask comparison of two GDS files

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons
SHAPE_EVENTS = ("box", "path", "polygon", "text", "edge", "edge_pair")
START = time.time()


def progress(message):
    print(f"mask_diff: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"mask_diff: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def layer_key(info):
    return (info.layer, info.datatype)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# Layer names from the kit's technology file

def read_layer_names(technology):
    names = {}
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer map {technology}: {error}")

    # Take the LEF/DEF layer map first, because it gives the routing names
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no LEF/DEF layer map in {technology}")

    # Fill the rest from the layer properties beside it
    properties = root.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(technology), properties)
        try:
            for entry in ElementTree.parse(path).getroot().iter("properties"):
                source = entry.findtext("source") or ""
                label = entry.findtext("name") or ""
                match = re.match(r"(\d+)/(\d+)", source)
                text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).strip()
                if match and text:
                    names.setdefault((int(match.group(1)), int(match.group(2))), text)
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read layer properties {path}: {error}")
    return names


def read_layout(path, role):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{role} GDS {path} is missing or unreadable")
    progress(f"reading {role} {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} GDS {path} has {len(tops)} top cells, expected one")
    progress(f"{role}: top cell {tops[0].name}, {layout.cells()} cells, {tops[0].child_instances()} instances in the top")
    return layout


# Structural difference of the two hierarchies

class Difference:
    def __init__(self, base, revision):
        self.layouts = (base, revision)
        self.top_names = (base.top_cell().name, revision.top_cell().name)
        self.cell = None
        self.layer = None
        self.cells_only = ([], [])
        self.changed_cells = set()
        self.instances = ([], [])
        self.shapes = collections.defaultdict(lambda: ([], []))

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.cells_only[0].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.cells_only[1].append(cell.name))
        diff.on_instance_in_a_only(lambda instance, properties: self.add_instance(0, instance))
        diff.on_instance_in_b_only(lambda instance, properties: self.add_instance(1, instance))
        for kind in SHAPE_EVENTS:
            getattr(diff, f"on_{kind}_in_a_only")(self.shape_handler(0, kind))
            getattr(diff, f"on_{kind}_in_b_only")(self.shape_handler(1, kind))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
        return diff.compare(self.layouts[0], self.layouts[1], flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else cell_b.name
        self.layer = None

    def begin_layer(self, info, index_a, index_b):
        self.layer = layer_key(info)

    def is_top(self):
        return self.cell == self.top_names[0]

    def add_instance(self, side, instance):
        if self.is_top():
            self.instances[side].append(instance.dup())
        else:
            self.changed_cells.add(self.cell)

    def shape_handler(self, side, kind):
        def handle(shape, properties):
            if self.is_top():
                self.shapes[self.layer][side].append(shape.bbox())
            else:
                self.changed_cells.add(self.cell)
        return handle


def cell_layers(layout):
    layers = {}
    indexes = list(layout.layer_indexes())
    for cell in layout.each_cell():
        layers[cell.cell_index()] = [index for index in indexes if not cell.bbox(index).empty()]
    return layers


# Exact XOR inside the given windows, in tiles

def xor_region(layouts, indexes, window, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    for name, layout, index in zip(("base", "revision"), layouts, indexes):
        if index is None:
            processor.input(name, db.Region())
            continue
        if window is None:
            shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
        else:
            shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
        shapes.shape_flags = GEOMETRY
        processor.input(name, shapes)
    result = db.Region()
    processor.output("result", result)
    if window is None:
        processor.queue("_output(result, base ^ revision)")
    else:
        processor.input("window", window)
        processor.queue("_output(result, (base ^ revision) & window)")
    processor.execute("mask XOR")
    return result.merged()


# Labels inside the given windows, by string and placement

def label_difference(layouts, indexes, window):
    counts = []
    for layout, index in zip(layouts, indexes):
        labels = collections.Counter()
        if index is not None:
            if window is None:
                shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
            else:
                shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
            shapes.shape_flags = db.Shapes.STexts
            for text in db.Texts(shapes).each():
                labels[(text.string, str(text.trans), text.size, text.font)] += 1
        counts.append(labels)
    return [sum((counts[0] - counts[1]).values()), sum((counts[1] - counts[0]).values())]


def format_table(rows):
    header = ("Layer", "Name", "Mask", "Shapes base/rev", "Placements base/rev", "XOR um2", "XOR polygons",
              "Labels base/rev", "Note")
    lines = [header] + rows
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    text = []
    for number, line in enumerate(lines):
        text.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Compare the masks (GDS layers) of two layouts of one top cell")
    parser.add_argument("base")
    parser.add_argument("revision")
    default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--layer-map", default=default_map, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--same-cells", action="store_true",
                        help="fail unless every cell placement and cell definition is identical")
    parser.add_argument("--via-cells", default=r"VIA_.*",
                        help="cells that are routing vias (the DEF reader's VIA_ prefix)")
    parser.add_argument("--full-xor", default="",
                        help="layers (L/D, comma-separated, or 'all') also XORed over the whole die as a cross-check")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--tile", type=float, default=40.0, help="XOR tile size in um")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.tile <= 0:
        fail("--tile must be positive")
    names = read_layer_names(args.layer_map)
    via_cells = re.compile(args.via_cells)

    # Read both layouts
    layouts = (read_layout(args.base, "base"), read_layout(args.revision, "revision"))
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        fail(f"top cells differ: {tops[0].name} in the base, {tops[1].name} in the revision")
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ: {layouts[0].dbu} against {layouts[1].dbu}")

    # Compare cells, placements and shapes
    progress("comparing cell definitions, placements and shapes")
    difference = Difference(*layouts)
    identical = difference.compare()
    progress(f"structure {'identical' if identical else 'differs'}: "
             f"{len(difference.instances[0])}/{len(difference.instances[1])} top placements only in base/revision, "
             f"{len(difference.changed_cells)} cell definitions differ")

    # Sort placements into vias and cells
    placements = collections.Counter()
    families = collections.Counter()
    examples = [[], []]
    for side, layout in enumerate(layouts):
        for instance in difference.instances[side]:
            name = layout.cell(instance.cell_index).name
            kind = "via" if via_cells.fullmatch(name) else "cell"
            placements[(kind, side)] += 1
            if kind == "cell":
                families[name] += 1
            if kind == "cell" and len(examples[side]) < 3:
                examples[side].append(f"{name} {instance.trans} only in {('base', 'revision')[side]}")
    cells_only = [name for side in (0, 1) for name in difference.cells_only[side] if not via_cells.fullmatch(name)]
    changed = sorted(difference.changed_cells)
    changed_cells = [name for name in changed if not via_cells.fullmatch(name)]
    empty = sorted({cell.name for layout in layouts for cell in layout.each_cell() if cell.bbox().empty()})

    # Find the layers with geometry in either file
    layer_indexes = []
    for layout in layouts:
        indexes = {}
        top = layout.top_cell()
        for index in layout.layer_indexes():
            if not top.bbox(index).empty():
                indexes[layer_key(layout.get_info(index))] = index
        layer_indexes.append(indexes)
    keys = sorted(set(layer_indexes[0]) | set(layer_indexes[1]))
    presence = [cell_layers(layout) for layout in layouts]
    changed_indexes = [{layouts[side].cell(name).cell_index() for name in changed if layouts[side].has_cell(name)}
                       for side in (0, 1)]
    if args.full_xor == "all":
        full = set(keys)
    else:
        try:
            full = {tuple(int(part) for part in item.split("/")) for item in args.full_xor.split(",") if item}
        except ValueError:
            fail(f"--full-xor takes layers as L/D: {args.full_xor}")
        unknown = full - set(keys)
        if unknown:
            fail(f"--full-xor names layers without geometry: {', '.join(layer_text(key) for key in sorted(unknown))}")

    # Compare every layer
    rows = []
    not_compared = []
    for key in keys:
        indexes = (layer_indexes[0].get(key), layer_indexes[1].get(key))
        name = names.get(key, "")
        shapes = difference.shapes.get(key, ([], []))
        shape_counts = [len(shapes[side]) for side in (0, 1)]
        placement_counts = [0, 0]
        whole = None in indexes
        windows = []
        for side, layout in enumerate(layouts):
            index = indexes[side]
            if index is None:
                continue
            windows.extend(shapes[side])
            for instance in difference.instances[side]:
                if index in presence[side].get(instance.cell_index, ()):
                    placement_counts[side] += 1
                    windows.append(instance.bbox_per_layer(layout, index))
            for cell_index in changed_indexes[side]:
                if index in presence[side][cell_index]:
                    whole = True
        note = []
        if whole:
            note.append("cell definition or layer differs, whole die XORed")
        try:
            if whole:
                progress(f"{layer_text(key)}: XOR over the whole die")
                window = None
            elif windows:
                # Shapes outside the windows are the same in both files, so the XOR inside them is the
                # whole XOR. Grow each window by one unit so that a label's point box survives the merge.
                window = db.Region([box.enlarged(1, 1) for box in windows]).merged()
                progress(f"{layer_text(key)}: XOR in {window.count()} windows")
            if whole or windows:
                result = xor_region(layouts, indexes, window, args.tile, args.threads)
                labels = label_difference(layouts, indexes, window)
            else:
                result = db.Region()
                labels = [0, 0]
            area = result.area() * layouts[0].dbu ** 2
            polygons = result.count()
            if key in full:
                progress(f"{layer_text(key)}: cross-check over the whole die")
                check = xor_region(layouts, indexes, None, args.tile, args.threads)
                check_labels = label_difference(layouts, indexes, None)
                if check.area() != result.area() or check.count() != polygons or check_labels != labels:
                    raise RuntimeError(f"whole-die XOR gives {check.area() * layouts[0].dbu ** 2:.6f} um2 "
                                       f"in {check.count()} polygons and labels {check_labels[0]}/{check_labels[1]}")
                note.append("whole-die check agrees")
        except RuntimeError as error:
            not_compared.append(layer_text(key))
            rows.append((layer_text(key), name, "not compared", "", "", "", "", "", str(error)))
            continue

        # Decide from the XOR and the labels
        if polygons or any(labels):
            status = "differs"
            if not polygons:
                note.append("labels only")
        else:
            status = "same"
            if any(shape_counts) or any(placement_counts):
                note.append("drawn differently, XOR empty")
        rows.append((layer_text(key), name, status, f"{shape_counts[0]}/{shape_counts[1]}",
                     f"{placement_counts[0]}/{placement_counts[1]}", f"{area:.4f}", polygons,
                     f"{labels[0]}/{labels[1]}", "; ".join(note)))

    # Write the summary and the table
    same = [row[0] for row in rows if row[2] == "same"]
    differ = [row[0] for row in rows if row[2] == "differs"]
    summary = [
        f"base: {args.base}",
        f"revision: {args.revision}",
        f"top cell: {tops[0].name}",
        f"cell placements only in base/revision: {placements[('cell', 0)]}/{placements[('cell', 1)]}"
        + (" (most, both files: " + ", ".join(f"{name} {count}" for name, count in families.most_common(6)) + ")"
           if families else ""),
        f"via placements only in base/revision: {placements[('via', 0)]}/{placements[('via', 1)]}",
        f"cells only in base/revision: {len(difference.cells_only[0])}/{len(difference.cells_only[1])}"
        + (f" ({', '.join(sorted(difference.cells_only[0] + difference.cells_only[1]))})"
           if difference.cells_only[0] or difference.cells_only[1] else ""),
        f"cell definitions that differ: {len(changed)}" + (f" ({', '.join(changed)})" if changed else ""),
        f"cells without geometry (not compared inside): {', '.join(empty) if empty else 'none'}",
        f"layers: {len(same)} same, {len(differ)} differ, {len(not_compared)} not compared",
    ]
    problems = []
    if not_compared:
        problems.append(f"layers not compared: {', '.join(not_compared)}")
    if args.same_cells:
        if placements[("cell", 0)] or placements[("cell", 1)] or cells_only or changed_cells:
            problems.append(f"cells differ: {placements[('cell', 0)]}/{placements[('cell', 1)]} placements "
                            f"only in base/revision, {len(cells_only)} cells only in one file, "
                            f"{len(changed_cells)} cell definitions differ")
            problems.extend(f"  {example}" for example in examples[0] + examples[1])
        else:
            summary.append("same cells: every cell placement and definition is identical")
    text = "\n".join(summary) + "\n\n" + format_table(rows) + "\n"
    if problems:
        text += "\n" + "\n".join(f"FAIL {problem}" if not problem.startswith("  ") else problem
                                 for problem in problems) + "\n"
    print(text, end="", flush=True)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    progress(f"done, peak memory {peak:.0f} MB")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
