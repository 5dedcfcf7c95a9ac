#!/usr/bin/env python3
import os
import sys
from collections import Counter

import klayout.db as db


def content(layout, cell):
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[(info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        items[("instance", layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb,
               str(instance.a), str(instance.b))] += 1
    return items


def count(layout):
    return sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())


def copy_content(source_layout, source_cell, target_layout, target_cell):
    target_cell.clear()
    for index in source_layout.layer_indexes():
        target_cell.shapes(target_layout.layer(source_layout.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        array = instance.cell_inst_array.dup()
        array.cell_index = target_layout.cell(source_layout.cell(instance.cell_index).name).cell_index()
        target_cell.insert(array)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_tile_gds.py TOP_GDS TILE_GDS")
    top_path, tile_path = sys.argv[1:]
    top = db.Layout()
    top.read(top_path)
    tile = db.Layout()
    tile.read(tile_path)

    # SHARED CELLS
    # The stream step reads the kit GDS and then the tile GDS into one layout, and a cell that both hold (every kit
    # cell and via that the tile uses) collects the shapes of both. Each such cell is given the tile's content once.
    # A cell that holds anything else than one or two copies of the tile's content is a real conflict and stops here.
    before = count(top)
    restored = 0
    conflicts = []
    for tile_cell in tile.each_cell():
        top_cell = top.cell(tile_cell.name)
        if top_cell is None:
            conflicts.append(f"{tile_cell.name} is missing in the top GDS")
            continue
        tile_items = content(tile, tile_cell)
        top_items = content(top, top_cell)
        if top_items == tile_items:
            continue
        if top_items != tile_items + tile_items:
            extra = top_items - tile_items
            conflicts.append(f"{tile_cell.name}: {sum(extra.values())} items of the top GDS are not the tile's")
            continue
        copy_content(tile, tile_cell, top, top_cell)
        restored += 1
    if conflicts:
        for line in conflicts[:20]:
            print(f"merge_tile_gds: ERROR {line}")
        sys.exit(f"merge_tile_gds: {len(conflicts)} cells of {tile_path} differ in {top_path}")

    after = count(top)
    print(f"merge_tile_gds: {top_path}: {top.cells()} cells, {before} shapes before, {after} after; "
          f"{restored} of {tile.cells()} tile cells held the tile's content twice")

    # Written beside the target and renamed, so that a failed write leaves no partial GDS.
    partial = f"{top_path}.partial.gds"
    top.write(partial)
    os.replace(partial, top_path)


if __name__ == "__main__":
    main()
