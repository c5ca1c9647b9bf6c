#!/usr/bin/env python3
"""Checks of the engine's GDS and LEF before they are handed off."""
import argparse
import re
import sys

TILE = "cse_tile"
TILE_COUNT = 8
SRAMS = {"fakeram7_256x32": 3, "fakeram_256x64": 2}
OBSTRUCTED = [f"M{layer}" for layer in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}


def geometry(layout, cell):
    shapes = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return shapes


def children(layout, cell):
    found = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        found[name] = found.get(name, 0) + instance.size()
    return found


def check_gds(args):
    import klayout.db as db

    failures = []
    engine = db.Layout()
    engine.read(args.gds)
    tops = [cell.name for cell in engine.top_cells()]
    if tops != ["cse_top"]:
        failures.append(f"top cells {tops}, expected cse_top alone")
    top = engine.cell("cse_top")
    if top is None:
        print(f"FAIL gds: no cse_top in {args.gds}")
        sys.exit(1)
    placed = children(engine, top)

    # Tiles: placed eight times, with the routed tile's own layout
    tile = engine.cell(TILE)
    if placed.get(TILE, 0) != TILE_COUNT:
        failures.append(f"{placed.get(TILE, 0)} instances of {TILE}, expected {TILE_COUNT}")
    reference = db.Layout()
    reference.read(args.tile_gds)
    own = reference.cell(TILE)
    if tile is None or own is None:
        failures.append(f"{TILE} missing from {args.gds if tile is None else args.tile_gds}")
    else:
        # Compared cell by cell, as sets of shapes: the merge that wrote the
        # engine's GDS gives the standard cells and vias, which the tile's
        # GDS defines as well, every shape twice at the same place.
        if geometry(engine, tile) != geometry(reference, own):
            failures.append(f"{TILE}'s own shapes differ from {args.tile_gds}")
        engine_children, own_children = children(engine, tile), children(reference, own)
        if engine_children != own_children:
            failures.append(f"{TILE}'s instances differ from {args.tile_gds}")
        doubled = 0
        for name in sorted(own_children):
            engine_cell, own_cell = engine.cell(name), reference.cell(name)
            if geometry(engine, engine_cell) != geometry(reference, own_cell):
                failures.append(f"cell {name} under {TILE} differs from {args.tile_gds}")
            engine_count = sum(engine_cell.shapes(layer).size() for layer in engine.layer_indexes())
            own_count = sum(own_cell.shapes(layer).size() for layer in reference.layer_indexes())
            doubled += engine_count > own_count
        print(f"gds: {TILE} placed {placed.get(TILE, 0)} times, {sum(engine_children.values())} instances of "
              f"{len(engine_children)} cells in {tile.dbbox()}, equal in shapes to {args.tile_gds}")
        if doubled:
            print(f"gds: note: {doubled} of its {len(own_children)} child cells hold each shape more than once")

    # SRAMs: placed, and empty because the kit has no layout for them
    for name, count in SRAMS.items():
        cell = engine.cell(name)
        shapes = 0 if cell is None else sum(cell.shapes(layer).size() for layer in engine.layer_indexes())
        print(f"gds: {name} placed {placed.get(name, 0)} times, {shapes} shapes (black box)")
        if placed.get(name, 0) != count:
            failures.append(f"{placed.get(name, 0)} instances of {name}, expected {count}")
    print(f"gds: cse_top {top.dbbox()}")

    for failure in failures:
        print(f"gds: {failure}")
    if failures:
        print(f"FAIL gds: {len(failures)} problems in {args.gds}")
        sys.exit(1)
    print(f"PASS gds: {args.gds}")


def rects(text):
    return [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)]


def check_lef(args):
    failures = []
    text = open(args.lef).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    if not size:
        print(f"FAIL lef: no SIZE in {args.lef}")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))

    # Signal pins on the west edge
    signals = 0
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        signals += 1
        boxes = rects(body)
        if not boxes or any(box[0] != 0.0 for box in boxes):
            failures.append(f"pin {name} is not on the west edge")

    # Supply pins on M8 and M9, every strap of the database
    expected = {}
    for line in open(args.shapes):
        net, _, layer = line.split()[:3]
        expected.setdefault(net, {}).setdefault(layer, 0)
        expected[net][layer] += 1
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.MULTILINE | re.DOTALL)
        if not pin:
            failures.append(f"no supply pin {net}")
            continue
        found = {}
        for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", pin.group(1)):
            found[layer] = found.get(layer, 0) + len(rects(body))
        if set(found) != SUPPLY_LAYERS:
            failures.append(f"{net} has shapes on {sorted(found)}, expected M8 and M9")
        for layer in sorted(SUPPLY_LAYERS):
            if found.get(layer, 0) != expected.get(net, {}).get(layer, 0) or not found.get(layer):
                failures.append(f"{net} has {found.get(layer, 0)} {layer} shapes, the database "
                                f"{expected.get(net, {}).get(layer, 0)}")
        print(f"lef: {net} " + ", ".join(f"{found.get(layer, 0)} {layer}" for layer in sorted(SUPPLY_LAYERS)))

    # Obstructions over the whole block on M1 to M7
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    layers = {}
    if obstruction:
        for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction.group(1)):
            layers[layer] = rects(body)
    if sorted(layers) != sorted(OBSTRUCTED):
        failures.append(f"obstructions on {sorted(layers)}, expected M1 to M7")
    for layer, boxes in layers.items():
        if (0.0, 0.0, width, height) not in boxes:
            failures.append(f"{layer} obstruction does not cover the block")
    print(f"lef: {width} x {height} um, {signals} signal pins, obstructions on {', '.join(sorted(layers))}")

    for failure in failures:
        print(f"lef: {failure}")
    if failures:
        print(f"FAIL lef: {len(failures)} problems in {args.lef}")
        sys.exit(1)
    print(f"PASS lef: {args.lef}")


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    gds = views.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--tile-gds", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--shapes", required=True)
    args = parser.parse_args()
    try:
        {"gds": check_gds, "lef": check_lef}[args.view](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {args.view}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
