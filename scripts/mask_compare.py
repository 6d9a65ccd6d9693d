#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block: the top cell's shapes layer by layer, its instances and the
cells they place."""

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db

# datatypes that are drawn on a mask; the others are labels, pins and markers
MASK_DATATYPES = {0: "drawing", 22: "filler"}


def layer_names(path):
    names = {}
    with open(path) as source:
        for body in re.findall(r"<properties>(.*?)</properties>", source.read(), re.S):
            name = re.search(r"<name>(.*?)</name>", body)
            layer = re.search(r"<source>(\d+)/(\d+)", body)
            if name and layer:
                names[(int(layer.group(1)), int(layer.group(2)))] = name.group(1)
    return names


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_path() else shape)
                        for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}".encode())
            digest.update("\n".join(shapes).encode())
    for instance in cell.each_inst():
        digest.update(f"{instance.cell.name} {instance.trans}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()
    for path in [arguments.start, arguments.final, arguments.lyp]:
        if not os.path.isfile(path):
            sys.exit(f"masks: FAIL, missing {path}")
    names = layer_names(arguments.lyp)

    layouts = []
    for path in [arguments.start, arguments.final]:
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"masks: FAIL, {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    tops = [layout.top_cells()[0] for layout in layouts]

    # cells placed below the top: the same cells with the same contents
    cells = [{cell.name: cell_digest(layout, cell) for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
             for layout, top in zip(layouts, tops)]
    changed_cells = sorted(name for name in set(cells[0]) | set(cells[1]) if cells[0].get(name) != cells[1].get(name))

    # the top cell's instances: the same cells in the same places
    placements = [collections.Counter(f"{instance.cell.name} {instance.trans}" for instance in top.each_inst())
                  for top in tops]
    moved = placements[0] - placements[1]
    placed = placements[1] - placements[0]

    # the top cell's own shapes on each layer
    keys = set()
    for layout in layouts:
        keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        removed = (regions[0] - regions[1]).merged()
        added = (regions[1] - regions[0]).merged()
        if removed.is_empty() and added.is_empty():
            continue
        rows.append((key, names.get(key, f"{key[0]}/{key[1]}"), removed.count(), removed.area() / 1e6,
                     added.count(), added.area() / 1e6))

    # an instance that is gone or new changes every layer that its cell draws (a via cell its via and metals)
    instance_layers = collections.Counter()
    for layout, changes in [(layouts[0], moved), (layouts[1], placed)]:
        for entry, count in changes.items():
            cell = layout.cell(entry.split()[0])
            for index in layout.layer_indexes():
                if not cell.begin_shapes_rec(index).at_end():
                    info = layout.get_info(index)
                    instance_layers[(info.layer, info.datatype)] += count
    lines = [f"cells below the top changed: {len(changed_cells)} {changed_cells[:5]}",
             f"top-cell instances: {sum(moved.values())} gone, {sum(placed.values())} new, by cell: "
             + ", ".join(f"{name} {count}" for name, count in
                         collections.Counter(entry.split()[0] for entry in (moved + placed).elements()).most_common(8)),
             f"{'layer':20} {'removed':>8} {'um2':>10} {'added':>8} {'um2':>10} {'instances':>10}"]
    changed = {}
    for key, name, removed_count, removed_area, added_count, added_area in rows:
        changed[key] = [name, removed_count, removed_area, added_count, added_area, 0]
    for key, count in instance_layers.items():
        changed.setdefault(key, [names.get(key, f"{key[0]}/{key[1]}"), 0, 0.0, 0, 0.0, 0])[5] = count
    for key in sorted(changed):
        name, removed_count, removed_area, added_count, added_area, instances = changed[key]
        lines.append(f"{name:20} {removed_count:8d} {removed_area:10.2f} {added_count:8d} {added_area:10.2f} "
                     f"{instances:10d}")
    masks = []
    for key in sorted(changed):
        layer = changed[key][0].split(".")[0]
        if key[1] in MASK_DATATYPES and layer not in masks:
            masks.append(layer)
    if changed_cells:
        masks = ["cells below the top"] + masks
    lines.append(f"masks changed: {len(masks)} ({', '.join(masks) if masks else 'none'})")
    for line in lines:
        print(f"masks: {line}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
