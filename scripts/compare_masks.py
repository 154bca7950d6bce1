#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_masks.py  Layer comparison of a released and a patched GDS
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layer map of the kit
# ------------------------------------------------------------------------------
# The map lists the stack from the wells up (name, purpose, layer, datatype).
# Every layer named before the first via above the contact (V1) is a base
# layer, and so is every layer that is no metal or via above it. In the ASAP7
# map these are 1 well, 2 fin, 3 P_SUB, 7 gate, 8 dummy gate, 10 gate cut,
# 11 active, 12 and 13 the selects, 16 LIG, 17 LISD, 18 V0, 19 M1, 88 SDT,
# 97 SLVT, 98 LVT, 99 SRAMDRC, 100 boundary, 101 text and 110 SRAMVT, each
# with every datatype that the map gives. The routing layers are V1 to V9 and
# M2 to M9 (21 to 95).

STACK_LAYER = re.compile(r"^[MV](\d+)$")


def fatal(text):
    print(f"masks: {text}: the comparison could not run: FAIL")
    sys.exit(2)


def read_layer_map(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            try:
                entries.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
            except ValueError:
                fatal(f"{path}: unreadable line: {line.strip()}")
    if not entries:
        fatal(f"{path} names no layer")

    names = [name for name, purpose, _, _ in entries if purpose == "drawing"]
    if "V1" not in names:
        fatal(f"{path} has no first via V1, so the base layers are unknown")
    first_via = names.index("V1")
    routing = {name for name in names[first_via:] if STACK_LAYER.match(name)}

    layers = {}
    for name, purpose, number, datatype in entries:
        kind = "routing" if name in routing else "base"
        layers[(number, datatype)] = (f"{name} {purpose}", kind)
    return layers


# ------------------------------------------------------------------------------
# Flattened layers
# ------------------------------------------------------------------------------
# The XOR runs in tiles on several threads, since a flat XOR of the contact
# layer alone takes half a minute. Shapes are counted per cell and multiplied
# by the number of times that the top places the cell.

TILE_UM = 30.0


def placement_counts(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def shape_count(layout, counts, index):
    return sum(number * layout.cell(cell).shapes(index).size() for cell, number in counts.items())


def text_set(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in db.Texts(shapes).each())


def compare_layer(base, patched, key, threads):
    info = db.LayerInfo(*key)
    sides = []
    for layout, top, counts in (base, patched):
        index = layout.find_layer(info)
        if index is None:
            layout.insert_layer(info)
            index = layout.find_layer(info)
        sides.append((layout, top, counts, index))

    difference = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.input("base", sides[0][1].begin_shapes_rec(sides[0][3]))
    processor.input("patched", sides[1][1].begin_shapes_rec(sides[1][3]))
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ patched)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    difference.merge()

    texts = text_set(*sides[0][:2], sides[0][3])
    texts.subtract(text_set(*sides[1][:2], sides[1][3]))
    return {
        "base": shape_count(sides[0][0], sides[0][2], sides[0][3]),
        "patched": shape_count(sides[1][0], sides[1][2], sides[1][3]),
        "xor_polygons": difference.count(),
        "xor_area": difference.area() * base[0].dbu * base[0].dbu,
        "texts": sum(abs(count) for count in texts.values()),
    }


# ------------------------------------------------------------------------------
# Cells and their placements
# ------------------------------------------------------------------------------
# A cell of the kit or a macro must keep its own shapes, and the top must
# place the same cells at the same places. The via cells that the DEF reader
# makes belong to the routing and are left to the layer comparison.

def is_routing_cell(name):
    return name.startswith("VIA_")


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted((text.string, str(text.trans)) for text in db.Texts(cell.shapes(index)).each())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def changed_cells(base, patched):
    (base, base_top, _), (patched, patched_top, _) = base, patched
    base_names = {cell.name for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    patched_names = {cell.name for cell in patched.each_cell() if cell.cell_index() != patched_top.cell_index()}
    changed = []
    for name in sorted((base_names | patched_names)):
        if is_routing_cell(name):
            continue
        if name not in base_names or name not in patched_names:
            changed.append(f"{name} (only in the {'patched' if name in patched_names else 'base'} file)")
            continue
        base_shapes = cell_shapes(base, base.cell(name))
        patched_shapes = cell_shapes(patched, patched.cell(name))
        layers = []
        for key in sorted(set(base_shapes) | set(patched_shapes)):
            empty = (db.Region(), [])
            base_region, base_texts = base_shapes.get(key, empty)
            patched_region, patched_texts = patched_shapes.get(key, empty)
            if not (base_region ^ patched_region).is_empty() or base_texts != patched_texts:
                layers.append(f"{key[0]}/{key[1]}")
        base_children = sorted((child.cell.name, str(child.trans)) for child in base.cell(name).each_inst())
        patched_children = sorted((child.cell.name, str(child.trans)) for child in patched.cell(name).each_inst())
        if base_children != patched_children:
            layers.append("instances")
        if layers:
            changed.append(f"{name} ({', '.join(layers)})")
    return changed


def placements(top):
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not is_routing_cell(name):
            placed[(name, str(instance.cplx_trans))] += 1
    return placed


def moved_placements(base, patched):
    difference = placements(base[1])
    difference.subtract(placements(patched[1]))
    return sum(abs(count) for count in difference.values())


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def read_gds(path, top_name):
    if not os.path.isfile(path):
        fatal(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fatal(f"{path} has no cell {top_name}")
    return layout, top, placement_counts(layout, top)


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer.")
    parser.add_argument("--base", required=True, help="released GDS")
    parser.add_argument("--patched", required=True, help="GDS of the metal-only round")
    parser.add_argument("--layer-map", required=True, help="layer map of the kit")
    parser.add_argument("--top", default="dser")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layer_map = read_layer_map(args.layer_map)
    base = read_gds(args.base, args.top)
    patched = read_gds(args.patched, args.top)
    if base[0].dbu != patched[0].dbu:
        fatal(f"database units differ ({base[0].dbu} and {patched[0].dbu} um)")

    keys = sorted({(info.layer, info.datatype) for layout, _, _ in (base, patched) for info in layout.layer_infos()})
    if not keys:
        fatal("the files hold no layer")

    # Layer table
    rows = []
    failed = []
    for key in keys:
        name, kind = layer_map.get(key, (f"{key[0]}/{key[1]}", "unmapped"))
        figures = compare_layer(base, patched, key, args.threads)
        changed = figures["xor_polygons"] > 0 or figures["texts"] > 0
        rows.append((f"{key[0]}/{key[1]}", name, kind, figures, "changed" if changed else "unchanged"))
        # A layer that the map does not name cannot be shown to be routing,
        # so a change on it fails like a change on a base layer.
        if changed and kind != "routing":
            failed.append(f"{key[0]}/{key[1]} {name}")

    cells = changed_cells(base, patched)
    moved = moved_placements(base, patched)

    lines = [
        f"Base    {args.base}",
        f"Patched {args.patched}",
        f"Map     {args.layer_map}",
        "",
        f"{'layer':<8} {'name':<18} {'class':<9} {'shapes base':>12} {'shapes patched':>15} "
        f"{'xor polygons':>13} {'xor area um2':>13} {'texts':>6}  status",
    ]
    for layer, name, kind, figures, status in rows:
        lines.append(f"{layer:<8} {name:<18} {kind:<9} {figures['base']:>12} {figures['patched']:>15} "
                     f"{figures['xor_polygons']:>13} {figures['xor_area']:>13.4f} {figures['texts']:>6}  {status}")
    lines += [
        "",
        f"layers compared        {len(rows)}",
        f"layers changed         {sum(1 for row in rows if row[4] == 'changed')}",
        f"cells changed          {len(cells)}" + (f" ({'; '.join(cells[:10])})" if cells else ""),
        f"placements changed     {moved}",
    ]

    if failed or cells or moved:
        faults = []
        if failed:
            faults.append(f"base layers changed: {', '.join(failed)}")
        if cells:
            faults.append(f"{len(cells)} cells changed")
        if moved:
            faults.append(f"{moved} placements changed")
        verdict = f"masks: {'; '.join(faults)}: FAIL"
    else:
        verdict = "masks: base layers, cells and placements unchanged: PASS"
    lines.append(verdict)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict.endswith("FAIL") else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        fatal(f"{type(error).__name__}: {error}")
    sys.exit(status)
