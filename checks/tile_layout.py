#!/usr/bin/env python3
import hashlib
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
TILE = "dcf_tile"
TILE_INSTANCES = 8
SHOWN = 10


def setting(name, default):
    value = os.environ.get(name) or str(default)
    return Path(value) if Path(value).is_absolute() else PROJECT / value


OUTPUT = setting("CHECKS_OUT", "build/checks")
REPORT = OUTPUT / "tile_layout.rpt"
lines = []
failures = []


def report(text):
    print(text)
    lines.append(text)


def fail(reason, details=()):
    failures.append(reason)
    report(f"FAIL {reason}")
    for detail in details[:SHOWN]:
        report(f"  {detail}")
    if len(details) > SHOWN:
        report(f"  ... {len(details) - SHOWN} more")


def finish():
    verdict = f"FAIL ({', '.join(failures)})" if failures else "PASS"
    report(f"tile_layout: {verdict}, report {REPORT}")
    REPORT.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


# A check that cannot run fails.
def stop(reason):
    failures.append(reason)
    sys.exit(finish())


def read_layout(path, what):
    if not path.is_file():
        stop(f"{what} is missing: {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"{what} can't be read: {path}: {str(error).splitlines()[0]}")
    cell = layout.cell(TILE)
    if cell is None:
        stop(f"{what} {path} holds no cell {TILE}")
    return layout, cell


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# LayoutDiff is used rather than an XOR of flattened layers because it compares cell by cell, names the cell of each
# difference and takes under a second, where the flattened tile holds 5.2 million shapes.
def compare(tile_layout, tile_cell, top_layout, top_cell):
    differences = []
    place = {"cell": TILE, "layer": ""}
    diff = db.LayoutDiff()
    diff.on_begin_cell.add(lambda cell_a, cell_b: place.update(cell=cell_a.name, layer=""))
    diff.on_begin_layer.add(lambda layer, index_a, index_b: place.update(layer=f" {layer.layer}/{layer.datatype}"))

    def shape(kind, side):
        def record(item, properties):
            differences.append(f"{place['cell']}{place['layer']}: {kind} {item} only in the {side} GDS")
        return record

    def instance(layout, side):
        def record(item, properties):
            differences.append(f"{place['cell']}: instance of {layout.cell(item.cell_index).name} {item.trans} "
                               f"only in the {side} GDS")
        return record

    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only").add(shape(kind, "tile"))
        getattr(diff, f"on_{kind}_in_b_only").add(shape(kind, "top"))
    diff.on_instance_in_a_only.add(instance(tile_layout, "tile"))
    diff.on_instance_in_b_only.add(instance(top_layout, "top"))
    diff.on_cell_in_a_only.add(lambda cell: differences.append(f"cell {cell.name} only in the tile GDS"))
    diff.on_cell_in_b_only.add(lambda cell: differences.append(f"cell {cell.name} only in the top GDS"))
    diff.on_dbu_differs.add(lambda unit_a, unit_b: differences.append(f"database unit {unit_a} against {unit_b} um"))

    # Layers that only the top uses are compared as empty in the tile. The diff's own verdict is false whenever such
    # a layer exists, so only differences count. A cell whose shapes the merge stored twice differs.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(tile_cell, top_cell, flags)

    # An instance placed twice is caught by the counts
    for index in [tile_cell.cell_index()] + list(tile_cell.called_cells()):
        name = tile_layout.cell(index).name
        other = top_layout.cell(name)
        if other is not None and other.child_instances() != tile_layout.cell(index).child_instances():
            differences.append(f"{name}: {tile_layout.cell(index).child_instances()} instances in the tile GDS, "
                               f"{other.child_instances()} in the top GDS")
    return list(dict.fromkeys(differences))


def main():
    started = time.time()
    OUTPUT.mkdir(parents=True, exist_ok=True)
    REPORT.unlink(missing_ok=True)
    tile_gds = setting("TILE_GDS", "build/dcf_tile/results/asap7/dcf_tile/base/6_final.gds")
    top_gds = setting("TOP_GDS", "build/recorder_dcf/results/asap7/recorder_dcf/base/6_final.gds")
    signoff_report = setting("TILE_SIGNOFF", "build/signoff/dcf_tile/report.json")

    # LAYOUTS
    tile_layout, tile_cell = read_layout(tile_gds, "tile GDS")
    top_layout, top_tile = read_layout(top_gds, "top GDS")
    tops = top_layout.top_cells()
    if len(tops) != 1:
        stop(f"top GDS {top_gds} holds {len(tops)} top cells")
    top_cell = tops[0]
    report(f"tile GDS {tile_gds}")
    report(f"top GDS {top_gds}, top cell {top_cell.name}")

    # SIGNED-OFF TILE
    # The tile's sign-off report holds the digest of the GDS that it checked.
    if not signoff_report.is_file():
        stop(f"tile sign-off report is missing: {signoff_report}")
    try:
        signoff = json.loads(signoff_report.read_text())
        signed = {name: value for name, value in signoff["inputs"].items() if name.endswith(".gds")}
        verdict = signoff["verdict"]
    except (ValueError, KeyError, AttributeError) as error:
        stop(f"tile sign-off report can't be read: {signoff_report}: {error!r}")
    if len(signed) != 1:
        stop(f"{signoff_report} lists {len(signed)} GDS inputs, not one")
    signed_name, signed_digest = next(iter(signed.items()))
    tile_digest = digest(tile_gds)
    report(f"tile sign-off {signoff_report}: {verdict}, {signed_name} sha256 {signed_digest[:16]}")
    if verdict != "PASS":
        fail(f"tile sign-off gave {verdict}")
    if tile_digest != signed_digest:
        fail("tile GDS is not the one signed off", [f"sha256 {tile_digest[:16]} of {tile_gds}"])

    # TILE LAYOUT
    children = [tile_layout.cell(index) for index in tile_cell.called_cells()]
    shapes = sum(shape_count(tile_layout, cell) for cell in [tile_cell] + children)
    report(f"{TILE}: {len(children)} child cells, {tile_cell.child_instances()} instances, {shapes} shapes "
           f"on {len(tile_layout.layer_indexes())} layers in the tile GDS")
    doubled = 0
    for cell in children:
        other = top_layout.cell(cell.name)
        if other is not None and shape_count(top_layout, other) == 2 * shape_count(tile_layout, cell) > 0:
            doubled += 1
    report(f"{doubled} of {len(children)} child cells hold each shape twice in the top GDS")
    differences = compare(tile_layout, tile_cell, top_layout, top_tile)
    if differences:
        fail(f"{len(differences)} {'difference' if len(differences) == 1 else 'differences'} in {TILE}", differences)
    else:
        report(f"{TILE} in the top GDS matches the tile GDS: every cell, instance and shape")

    # PLACEMENTS
    instances = [instance for instance in top_cell.each_inst() if instance.cell_index == top_tile.cell_index()]
    placed = sum(instance.size() for instance in instances)
    origins = sorted(instance.dcplx_trans.disp.x for instance in instances)
    report(f"{top_cell.name} places {placed} {TILE} instances, origins at x {' '.join(f'{x:.3f}' for x in origins)} um")
    parents = [top_layout.cell(index).name for index in top_tile.each_parent_cell()]
    if placed != TILE_INSTANCES:
        fail(f"{placed} {TILE} instances, not {TILE_INSTANCES}")
    if parents != [top_cell.name]:
        fail(f"{TILE} is placed in {' '.join(parents)}")

    # TAPS
    taps = {}
    for instance in top_tile.each_inst():
        if instance.cell.name.startswith("TAPCELL"):
            taps[instance.cell.name] = taps.get(instance.cell.name, 0) + instance.size()
    report(f"taps in {TILE}: {', '.join(f'{count} {name}' for name, count in sorted(taps.items())) or 'none'}")
    if not taps:
        fail(f"{TILE} holds no tap cell")

    report(f"run time {time.time() - started:.1f} s")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
