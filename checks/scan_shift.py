#!/usr/bin/env python3
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHECKS = PROJECT / "checks"
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SPARE_PATTERN = os.environ.get("SPARE_EXCLUDE") or "spare_*"
SPARE_REASON = "spare flops have their clock, data and scan pins tied low, so they have no clock and no chain"


def setting(name, default):
    value = os.environ.get(name) or str(default)
    return Path(value) if Path(value).is_absolute() else PROJECT / value


def stop(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def require(path, what):
    if not path.is_file():
        stop(f"{what} is missing: {path}")
    return path


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# The stitching's listing has one line per flop: chain, place on the chain, instance.
def read_listing(path, chains):
    lengths = {}
    members = set()
    for number, line in enumerate(require(path, "chain listing").read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            stop(f"{path} line {number} can't be read: {line!r}")
        chain, place, name = int(fields[0]), int(fields[1]), plain(fields[2])
        if place != lengths.get(chain, 0):
            stop(f"{path} line {number}: chain {chain} place {place} out of order")
        lengths[chain] = place + 1
        members.add(name)
    if sorted(lengths) != list(chains):
        stop(f"{path} lists chains {sorted(lengths)}, not {list(chains)}")
    return lengths, members


# Every scan flop of the netlist but the spares must be on exactly one listed chain. A listed spare fails as
# a listed flop that is not in the netlist.
def compare_flops(netlist, members, level):
    flops = {plain(name) for _, name in SCAN_CELL.findall(require(netlist, f"{level} netlist").read_text())}
    if not flops:
        stop(f"{netlist} holds no scan flop")
    spares = {name for name in flops if fnmatch.fnmatchcase(name, SPARE_PATTERN)}
    flops -= spares
    missing = flops - members
    stale = members - flops
    for name in sorted(missing)[:5]:
        print(f"scan_shift: FAIL {level} flop {name} is on no listed chain")
    for name in sorted(stale)[:5]:
        print(f"scan_shift: FAIL listed flop {name} is not in the {level} netlist")
    return len(flops), len(spares), len(missing) + len(stale)


# Verilator builds the top in about five minutes and shifts it in a second, where Icarus took eleven. Its
# two states serve here, since only bits that have passed the whole chain are compared.
def simulate(name, sources, lengths, work, report):
    build = work / name
    compile_log = work / f"{name}_compile.log"
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", name, "--Mdir", str(build), "-o", name] + [str(source) for source in sources]
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            stop(f"{name} did not compile, see {compile_log}")
    arguments = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    run = subprocess.run([str(build / name)] + arguments, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("scan_shift:")]
    if not lines:
        lines = [f"scan_shift: FAIL {name} stopped: {line}" for line in (run.stdout + run.stderr).splitlines()[-5:]]
    report.extend(lines)
    for line in lines:
        print(line)
    passed = [line for line in lines if line.endswith(": PASS")]
    if run.returncode or len(passed) != len(lengths) or any("FAIL" in line for line in lines):
        return 1
    return 0


def main():
    tile_results = setting("TILE_RESULTS", "build/dcf_tile/results/asap7/dcf_tile/base")
    top_results = setting("TOP_RESULTS", "build/recorder_dcf/results/asap7/recorder_dcf/base")
    tile_netlist = setting("TILE_NETLIST", tile_results / "6_final.v")
    top_netlist = setting("TOP_NETLIST", top_results / "6_final.v")
    tile_listing = setting("TILE_CHAINS", tile_results / "scan_chains.txt")
    top_listing = setting("TOP_CHAINS", top_results / "scan_chains.txt")
    output = setting("CHECKS_OUT", "build/checks")
    work = output / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)

    # CHAINS
    # Tile k carries the top's chains 4k to 4k + 3 with the tile's own lengths, and the top's four chains follow.
    tile_lengths, tile_members = read_listing(tile_listing, range(4))
    top_lengths, top_members = read_listing(top_listing, range(32, 36))
    tile_flops, tile_spares, tile_wrong = compare_flops(tile_netlist, tile_members, "tile")
    top_flops, top_spares, top_wrong = compare_flops(top_netlist, top_members, "top")
    row_lengths = {4 * k + chain: length for k in range(8) for chain, length in tile_lengths.items()}
    row_lengths.update(top_lengths)
    report = [
        f"tile netlist {tile_netlist}, {tile_flops} scan flops, chains {tile_listing}",
        f"top netlist {top_netlist}, {top_flops} scan flops, chains {top_listing}",
        f"{tile_spares} scan flops in the tile and {top_spares} in the top match {SPARE_PATTERN} and are left out,"
        f" because {SPARE_REASON}",
    ]
    print("\n".join(report))

    # MODELS
    # Cells come from the kit's Liberty and the clock gate from the project's model. The SRAMs are the kit's
    # behavioural models, without their specify blocks of zero timing placeholders.
    cells = work / "cells.v"
    if subprocess.run([str(CHECKS / "cell_models.sh"), str(cells)]).returncode:
        stop("no cell models from the kit's Liberty")
    srams = []
    for sram in ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"):
        text = require(FLOW_HOME / "platforms/asap7/verilog" / f"{sram}.v", f"model of {sram}").read_text()
        copy = work / f"{sram}.v"
        copy.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.MULTILINE | re.DOTALL))
        srams.append(copy)
    models = [cells, PROJECT / "tb/models/ICGx1_ASAP7_75t_R.sv"]

    # RUNS
    check = CHECKS / "scan_shift_check.sv"
    failures = tile_wrong + top_wrong
    failures += simulate("scan_tile_tb", models + [tile_netlist, check, CHECKS / "scan_tile_tb.sv"],
                         tile_lengths, work, report)
    failures += simulate("scan_top_tb", models + srams + [tile_netlist, top_netlist, check, CHECKS / "scan_top_tb.sv"],
                         row_lengths, work, report)

    verdict = f"scan_shift: {'FAIL' if failures else 'PASS'}, report {output / 'scan_shift.rpt'}"
    report.append(verdict)
    (output / "scan_shift.rpt").write_text("\n".join(report) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
