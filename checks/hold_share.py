#!/usr/bin/env python3
import glob
import os
import re
import sys

# The hold buffers' share of the top's standard cells, by count, area and power, from the power report
# by instance that sign-off writes at the bench workload. A cell's area is its kit LEF size. Tiles and
# SRAMs are counted apart.

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def fail(text):
    print(f"hold_share: FAIL {text}")
    sys.exit(1)


def kit_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    if not sizes:
        fail(f"no cell sizes in the kit LEFs under {PLATFORM}/lef")
    return sizes


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_share.py INSTANCES_TSV")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sizes = kit_sizes()

    cells = {"count": 0, "area": 0.0, "power": 0.0}
    hold = {"count": 0, "area": 0.0, "power": 0.0}
    others = {}
    total_power = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has an unknown header: {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name, master = fields[0], fields[1]
            try:
                power = float(fields[total_column])
            except ValueError:
                fail(f"{path} line {number}: no number in {fields[total_column]!r}")
            total_power += power
            if master not in sizes:
                entry = others.setdefault(master, [0, 0.0])
                entry[0] += 1
                entry[1] += power
                continue
            area = sizes[master]
            if re.fullmatch(r"(FILLER|TAPCELL|DECAP).*", master):
                continue
            cells["count"] += 1
            cells["area"] += area
            cells["power"] += power
            if re.fullmatch(r"hold\d+", name):
                hold["count"] += 1
                hold["area"] += area
                hold["power"] += power
    if not cells["count"]:
        fail(f"{path} holds no kit cell")

    print(f"report {os.path.basename(path)}")
    print(f"standard cells {cells['count']}, {cells['area']:.1f} um2, {cells['power'] * 1e3:.3f} mW")
    print(f"hold buffers {hold['count']} ({100.0 * hold['count'] / cells['count']:.1f}% of the cells), "
          f"{hold['area']:.1f} um2 ({100.0 * hold['area'] / cells['area']:.1f}% of their area), "
          f"{hold['power'] * 1e3:.3f} mW ({100.0 * hold['power'] / cells['power']:.1f}% of their power, "
          f"{100.0 * hold['power'] / total_power:.2f}% of the {total_power * 1e3:.2f} mW that the report gives all its "
          f"instances, the other instances listed below)")
    for master, (count, power) in sorted(others.items()):
        print(f"other instances {master}: {count}, {power * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
