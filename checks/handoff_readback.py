#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
CHECKS = PROJECT / "checks"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_GDS = [FLOW_HOME / f"platforms/asap7/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
TOP = "recorder_dcf"
TILE = "dcf_tile"
TILE_INSTANCES = 8
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SHOWN = 10

VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pin_alignment.rpt"]
VIEWS += [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{corner}.spef" for corner in CORNERS]
VIEWS += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
VIEWS += [f"{TILE}.v", f"{TILE}.spef", f"{TILE}.lef"] + [f"{TILE}_{corner}.lib" for corner in CORNERS]

lines = []
failures = []


def report(text=""):
    print(text)
    lines.append(text)


def fail(reason, details=()):
    failures.append(reason)
    report(f"FAIL {reason}")
    for detail in details[:SHOWN]:
        report(f"  {detail}")
    if len(details) > SHOWN:
        report(f"  ... {len(details) - SHOWN} more")


def run_tool(name, command, environment):
    try:
        result = subprocess.run(command, cwd=PROJECT, env={**os.environ, **environment}, capture_output=True,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return name, None, ["timed out after 1800 s"]
    output = (result.stdout + result.stderr).splitlines()
    return name, result.returncode, output


# Any warning or error of a reader counts, since a dropped object or an unmatched name leaves the view wrong.
def judge(name, returncode, output):
    problems = [line.strip() for line in output if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]
    if returncode != 0:
        problems.append(f"exit status {returncode}: {output[-1].strip() if output else 'no output'}")
    report(f"{name}: {len(output)} lines, {len(problems)} warnings or errors")
    if problems:
        fail(f"{name} read with {len(problems)} warnings or errors", problems)
    return output


def content(layout, cell):
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[(info.layer, info.datatype, str(shape))] += 1
    return items


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_readback.py HANDOFF_FOLDER")
    # The report goes out with the views, so it names the folder as given and no machine path.
    handoff = Path(sys.argv[1]).resolve()
    report_path = handoff / "readback.rpt"
    report(f"hand-off {Path(sys.argv[1]).name}")

    # FILES
    report()
    report(f"{'view':36} {'bytes':>12}")
    for name in VIEWS:
        path = handoff / name
        size = path.stat().st_size if path.is_file() else 0
        report(f"{name:36} {size:>12}")
    missing = [name for name in VIEWS if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    extra = sorted(path.name for path in handoff.iterdir() if path.name not in VIEWS + ["readback.rpt"])
    if missing:
        fail(f"{len(missing)} views missing or empty", missing)
    if extra:
        fail(f"{len(extra)} files that are no view", extra)
    if missing:
        return finish(report_path)

    # SDC
    # This machine has the sign-off tool's Tcl, so a session here would read an SDC that still sources it. An
    # integrator's has not.
    for mode in MODES:
        for corner in CORNERS:
            name = f"{TOP}_{mode}_{corner}.sdc"
            text = (handoff / name).read_text()
            leftovers = [line for line in text.splitlines()
                         if re.search(r"^\s*source\b|-reference_pin|mean_arrival|/opt/", line)]
            if leftovers:
                fail(f"{name} depends on this machine's Tcl", leftovers)

    # READERS
    # The LEF is read by OpenROAD on the kit's technology LEF. Every other view is read in bare OpenSTA sessions,
    # one for each corner and mode, with only the kit's Liberty besides the views.
    environment = {"HANDOFF": str(handoff), "FLOW_HOME": str(FLOW_HOME),
                   "CHECKS_OUT": os.environ.get("CHECKS_OUT", str(PROJECT / "build/checks"))}
    jobs = [("LEF", ["openroad", "-no_init", "-no_splash", "-exit", str(CHECKS / "handoff_lef.tcl")], {})]
    for corner in CORNERS:
        jobs.append((f"tile netlist, SPEF and block Liberty at {corner}",
                     ["sta", "-no_init", "-no_splash", "-exit", str(CHECKS / "handoff_timing.tcl")],
                     {"SCOPE": "tile", "CORNER": corner}))
        for mode in MODES:
            jobs.append((f"top netlist, SPEF and {mode} SDC at {corner}",
                         ["sta", "-no_init", "-no_splash", "-exit", str(CHECKS / "handoff_timing.tcl")],
                         {"SCOPE": "top", "CORNER": corner, "MODE": mode}))
    report()
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run_tool(job[0], job[1], {**environment, **job[2]}), jobs))
    outputs = {}
    for name, returncode, output in results:
        outputs[name] = judge(name, returncode, output)

    # LEF
    macros = {}
    for line in outputs["LEF"]:
        match = re.match(r"MACRO (\S+) (\S+) (\S+) (\d+) (\S*)", line)
        if match:
            macros[match[1]] = (float(match[2]), float(match[3]), set(match[5].split(",")))
    report()
    for name in (TOP, TILE):
        if name not in macros:
            fail(f"the LEF gives no macro {name}")
            continue
        width, height, pins = macros[name]
        report(f"LEF {name}: {width:.3f} x {height:.3f} um, {len(pins)} pins")
    for corner in CORNERS:
        for line in outputs.get(f"tile netlist, SPEF and block Liberty at {corner}", []):
            if line.startswith("LIBERTY"):
                report(line.replace("LIBERTY", "Liberty"))
    for name, _, output in results:
        for line in output:
            if line.startswith("SLACK"):
                report(f"worst slack {line[6:]} ps")
            elif line.startswith("Found") and "partially" not in line:
                report(f"{name}: SPEF leaves {line.split()[1]} drivers without parasitics")

    # GDS
    # The top cell and the tile cell must have the size of their LEF macros, and every kit cell must hold exactly
    # the kit's shapes, once.
    report()
    layout = db.Layout()
    try:
        layout.read(str(handoff / f"{TOP}.gds"))
    except RuntimeError as error:
        fail(f"{TOP}.gds can't be read: {str(error).splitlines()[0]}")
        return finish(report_path)
    tops = [cell.name for cell in layout.top_cells()]
    report(f"GDS top cells {' '.join(tops)}, {layout.cells()} cells")
    if tops != [TOP]:
        fail(f"the GDS has top cells {tops}, not {TOP} alone")
    for name in (TOP, TILE):
        cell = layout.cell(name)
        if cell is None or name not in macros:
            fail(f"no cell {name} in the GDS or no macro {name} in the LEF")
            continue
        box = cell.dbbox()
        width, height = macros[name][:2]
        report(f"GDS {name}: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
                or abs(box.height() - height) > 1e-3:
            fail(f"GDS {name} is {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
                 f"its LEF {width:.3f} x {height:.3f} um")
    tile = layout.cell(TILE)
    if tile is not None:
        placed = sum(instance.size() for instance in layout.cell(TOP).each_inst()
                     if instance.cell_index == tile.cell_index())
        report(f"GDS {TOP} places {placed} {TILE}")
        if placed != TILE_INSTANCES:
            fail(f"{placed} {TILE} placements, not {TILE_INSTANCES}")
    kit = db.Layout()
    for path in KIT_GDS:
        kit.read(str(path))
    compared = 0
    different = []
    for kit_cell in kit.each_cell():
        cell = layout.cell(kit_cell.name)
        if cell is None:
            continue
        compared += 1
        if content(layout, cell) != content(kit, kit_cell):
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            kit_shapes = sum(kit_cell.shapes(index).size() for index in kit.layer_indexes())
            different.append(f"{kit_cell.name}: {shapes} shapes, the kit's {kit_shapes}")
    report(f"GDS kit cells: {compared - len(different)} of {compared} hold the kit's shapes once")
    if different:
        fail(f"{len(different)} kit cells differ from the kit GDS", different)

    return finish(report_path)


def finish(report_path):
    verdict = f"FAIL ({len(failures)} failures)" if failures else "PASS"
    report(f"handoff_readback: {verdict}")
    report_path.write_text("\n".join(lines) + "\n")
    print(f"report {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
