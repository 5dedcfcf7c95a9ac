#!/usr/bin/env python3
import argparse
import datetime
import glob
import hashlib
import os
import re
import struct
import subprocess
import sys

# GDS records whose twelve 16-bit words are a modification and an access time
GDS_TIME_RECORDS = (0x01, 0x05)


def fail(text):
    print(f"run_record: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def minutes(seconds):
    return f"{seconds / 60:.1f} min"


# STEP TIMES

def make_steps(build):
    path = os.path.join(build, "stage_times.log")
    if not os.path.isfile(path):
        fail(f"no {path}")
    starts, rows = {}, []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            match = re.fullmatch(r"(\S+ \S+) (start|end) (\S+)", line.strip())
            if not match:
                fail(f"{path}:{number} unparsed: {line.strip()}")
            stamp = datetime.datetime.strptime(match[1], "%Y-%m-%d %H:%M:%S")
            if match[2] == "start":
                starts[match[3]] = stamp
            elif match[3] not in starts:
                fail(f"{path}:{number} ends {match[3]} that never started")
            else:
                begun = starts.pop(match[3])
                rows.append((begun, stamp, match[3]))
    if starts:
        fail(f"{path}: no end for {', '.join(sorted(starts))}")
    rows.sort()
    return [[name, f"{begun:%H:%M}", f"{ended:%H:%M}", minutes((ended - begun).total_seconds())]
            for begun, ended, name in rows]


def flow_steps(build, folder, level):
    logs = sorted(glob.glob(os.path.join(build, folder, "logs", "asap7", level, "base", "*.log")))
    if not logs:
        fail(f"no flow logs of {level} under {os.path.join(build, folder)}")

    # A log is created when its step starts and last written when it ends.
    times = subprocess.run(["stat", "-L", "-c", "%W %Y"] + logs, capture_output=True, text=True, check=True)
    rows = []
    for path, line in zip(logs, times.stdout.split("\n")):
        born, written = (int(word) for word in line.split())
        if born == 0:
            fail(f"the file system gives no creation time for {path}")
        begun = datetime.datetime.fromtimestamp(born, datetime.timezone.utc)
        ended = datetime.datetime.fromtimestamp(written, datetime.timezone.utc)
        rows.append((begun, ended, os.path.basename(path)[:-4]))
    rows.sort()
    return [[name, f"{begun:%H:%M}", f"{ended:%H:%M}", minutes((ended - begun).total_seconds())]
            for begun, ended, name in rows]


# VIEW DIGESTS

def gds_undated(data):
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, record = struct.unpack_from(">HB", out, offset)
        if length < 4:
            fail(f"GDS record of length {length} at byte {offset}")
        if record in GDS_TIME_RECORDS:
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(out)


def spef_undated(data):
    return re.sub(rb"(?m)^\*DATE .*$", b"*DATE", data, count=1)


def dated(name, data):
    if name.endswith(".gds"):
        return "GDS library and cell times", gds_undated(data)
    if name.endswith(".spef") and re.search(rb"(?m)^\*DATE ", data[:4096]):
        return "SPEF header date", spef_undated(data)
    return None, data


def view_rows(handoff):
    names = sorted(os.listdir(handoff)) if os.path.isdir(handoff) else []
    if not names:
        fail(f"no views in {handoff}")
    rows = []
    for name in names:
        with open(os.path.join(handoff, name), "rb") as view:
            data = view.read()
        field, undated = dated(name, data)
        digest = hashlib.sha256(data).hexdigest()[:16]
        rows.append([f"``{name}``", f"{len(data):,}", digest,
                     hashlib.sha256(undated).hexdigest()[:16] if field else "same",
                     field or "none"])
    return rows


# ECO CHANGES
# The ECO session's list of removed, added and rewired cells, grouped by what each is for.

def eco_rows(results):
    path = os.path.join(results, "eco_changes.txt")
    if not os.path.isfile(path):
        fail(f"no {path}")
    groups = {}
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("removed", "added", "rewired"):
                fail(f"{path}:{number} unparsed: {line.strip()}")
            action, name, what = fields
            if action == "rewired":
                group = "flops whose D input takes new logic"
            elif action == "removed":
                group = "cells left without load, removed"
            elif name.startswith("eco_"):
                group = "logic of the changed registers' cones"
            elif what.startswith("SDF"):
                group = "new scan flops"
            elif what.startswith(("BUF", "HB")) or "hold" in name:
                group = "buffers of the repairs"
            else:
                group = "other cells of the repairs"
            groups.setdefault((action, group), []).append(what)
    rows = []
    for (action, group), items in sorted(groups.items()):
        masters = sorted(set(re.sub(r"_ASAP7_75t_\w+$", "", item) for item in items if item != "D"))
        rows.append([action, group, f"{len(items):,}", ", ".join(masters[:6]) + (" ..." if len(masters) > 6 else "")])
    return rows


# ECO RECORD
# The tables that flow/recorder_dcf_eco/eco_record.tcl writes, and the freeing lines of both reroutes.

def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def short(master):
    return re.sub(r"_ASAP7_75t", "", master)


def reroute_lines(logs):
    lines = []
    for label, name in (("first reroute", "6_eco_first_route.log"), ("second reroute", "6_eco.log")):
        path = os.path.join(logs, name)
        if not os.path.isfile(path):
            fail(f"no {path}")
        text = open(path).read()
        freed = re.findall(r"FLW-0982\] (ECO: .*)", text)
        if len(freed) != 1:
            fail(f"{path}: {len(freed)} FLW-0982 lines, not 1")
        blocked = re.findall(r"FLW-0993\] ECO: blocked pin (\S+),", text)
        markers = re.findall(r"FLW-0986\] ECO: (\d+) routing violations", text)
        if len(markers) != 1:
            fail(f"{path}: no FLW-0986 line")
        lines.append([label, freed[0][5:], ", ".join(f"``{pin}``" for pin in blocked) or "none", markers[0]])
    return lines


def eco_record(record, logs, report):
    out = []
    resized = read_tsv(os.path.join(record, "eco_resized.tsv"))
    out.append(f"Release 1.1's cells with another master or place: {len(resized)}\n")
    out.append(table(["cell", "release 1.1", "release 1.2", "change", "worst setup path through it at SS now",
                      "setup slack at SS", "hold slack at FF"],
                     [[f"``{row['cell']}``", short(row["old_master"]), short(row["new_master"]),
                       row["kind"] + (", moved" if row["moved"] == "yes" and row["kind"] != "moved only" else ""),
                       f"``{row['setup_start']}`` to ``{row['setup_end']}``" if row["setup_start"] != "-" else "none",
                       f"{row['setup_slack_ps']} ps" if row["setup_slack_ps"] not in ("-", "none") else "none",
                       f"{row['hold_slack_ps']} ps" if row["hold_slack_ps"] not in ("-", "none") else "none"]
                      for row in resized]))
    removed = read_tsv(os.path.join(record, "eco_removed.tsv"))
    masters = {}
    for row in removed:
        base = re.sub(r"_ASAP7_75t_\w+$", "", row["master"])
        masters[base] = masters.get(base, 0) + 1
    out.append(f"\nRelease 1.1's cells removed: {len(removed)}, by master: " +
               ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: (-item[1], item[0]))) + ".\n")
    added = read_tsv(os.path.join(record, "eco_added.tsv"))
    kinds = {}
    for row in added:
        kind = row["kind"]
        if kind == "other":
            if row["cell"].startswith("eco_"):
                kind = "logic of the changed registers' cones"
            elif row["cell"].startswith(("rebuffer", "wire")):
                kind = "buffers of the netlist session's repair"
            elif row["cell"].startswith("clone"):
                kind = "clone of the repair after routing"
        kinds[kind] = kinds.get(kind, 0) + 1
    out.append(f"New cells: {len(added)}: " + ", ".join(f"{count} {name}" for name, count in sorted(kinds.items())) + ".\n")
    flops = sorted(row["cell"].replace("\\", "") for row in added if row["kind"] == "flop")
    out.append("New flops: " + ", ".join(f"``{name}``" for name in flops) + ".\n")
    classes = {}
    for row in added:
        if row["kind"] != "hold buffer":
            continue
        entry = classes.setdefault(row["hold_class"], [0, None])
        entry[0] += 1
        if row["hold_slack_ps"] not in ("-", "none"):
            slack = float(row["hold_slack_ps"])
            if entry[1] is None or slack < entry[1][0]:
                entry[1] = (slack, row["hold_endpoint"])
    out.append(table(["new hold buffers by endpoint", "buffers", "worst hold path through one ends at"],
                     [[name, str(count), f"``{worst[1]}`` ({worst[0]:.1f} ps)" if worst else "none"]
                      for name, (count, worst) in sorted(classes.items())]))
    nets = {row["class"]: int(row["nets"]) for row in read_tsv(os.path.join(record, "eco_nets.tsv"))}
    freed = sum(nets[name] for name in ("new", "pins changed", "pin on a changed cell", "pin on a cell within 3 um only"))
    out.append("")
    cells = {name: nets.pop(name) for name in ("changed cells", "cells within 3 um")}
    out.append(f"On the final database, {cells['changed cells']:,} cells are new or changed against release 1.1 "
               f"and {cells['cells within 3 um']:,} other logic cells stand within 3 um of them.\n")
    out.append(table(["nets on the final database", "nets"],
                     [[name, f"{count:,}"] for name, count in nets.items()] + [["freed by the rule, in all", f"{freed:,}"]]))
    if not os.path.isfile(report):
        fail(f"no {report}")
    import json
    rerouted = json.load(open(report)).get("figures", {}).get("nets_rerouted")
    if rerouted is None:
        fail(f"{report} has no nets_rerouted")
    out.append(f"\nSign-off's ``nets_rerouted``: {rerouted:,}.\n")
    out.append(table(["reroute", "freed (FLW-0982)", "blocked pins of the retry (FLW-0993)", "routing violations after it"],
                     reroute_lines(logs)))
    return "\n".join(out)


# FIGURES BEFORE AND AFTER
# Sign-off's figures of the tile, release 1.1's top and release 1.2's top, and the own checks' row timing and
# hierarchy skew on each top, from one build folder.

def signoff_figures(build, name):
    import json
    path = os.path.join(build, "signoff", name, "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
    report = json.load(open(path))
    return report["verdict"], report["figures"]


def check_line(path, pattern):
    if not os.path.isfile(path):
        fail(f"no {path}")
    match = re.search(pattern, open(path).read())
    if not match:
        fail(f"{path}: no line matching {pattern}")
    return match.groups()


def compare_rows(build):
    levels = [("dcf_tile", None), ("recorder_dcf", "checks"), ("recorder_dcf_eco", "checks_eco")]
    data = {name: signoff_figures(build, name) for name, _ in levels}

    def ps(value):
        return f"{value * 1000:+.1f} ps"

    rows = [["verdict"] + [data[name][0] for name, _ in levels]]
    for key, label in (("setup_slack_func_SS_ns", "setup at SS, func"), ("setup_slack_shift_SS_ns", "setup at SS, shift"),
                       ("setup_slack_func_FF_ns", "setup at FF, func"), ("hold_slack_func_FF_ns", "hold at FF, func"),
                       ("hold_slack_shift_FF_ns", "hold at FF, shift"), ("hold_slack_func_SS_ns", "hold at SS, func"),
                       ("hold_slack_shift_SS_ns", "hold at SS, shift")):
        rows.append([label] + [ps(data[name][1][key]) for name, _ in levels])
    for key, label, form in (("placed_cells", "placed cells", "{:,.0f}"), ("cell_area_um2", "cell_area_um2", "{:,.1f}"),
                             ("power_mw", "power_mw", "{:.2f}"), ("ir_drop_pct", "static drop, %", "{:.2f}"),
                             ("clock_skew_ns", "clock skew", None), ("port_skew_ns", "port skew", None)):
        values = []
        for name, _ in levels:
            value = data[name][1].get(key)
            if value is None:
                values.append("none")
            elif form is None:
                values.append(f"{value * 1000:.1f} ps")
            else:
                values.append(form.format(value))
        rows.append([label] + values)
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        row = [f"row at {label}: setup, hold (own check)", ""]
        skew = [f"hierarchy skew at {label} (own check)", ""]
        for name, folder in levels[1:]:
            setup, hold = check_line(os.path.join(build, folder, f"flat_timing_{corner}.rpt"),
                                     r"row: worst setup slack (-?[\d.]+) ps .*worst hold slack (-?[\d.]+) ps")
            row.append(f"{float(setup):+.1f} ps, {float(hold):+.1f} ps")
            spread, = check_line(os.path.join(build, folder, f"clock_skew_{corner}.rpt"), r"row: spread ([\d.]+) ps")
            skew.append(f"{spread} ps")
        rows += [row, skew]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=["steps", "views", "eco", "eco-record", "figures"])
    parser.add_argument("folder", help="build folder for steps, hand-off folder for views, ECO results for eco")
    args = parser.parse_args()

    if args.part == "steps":
        print(table(["step", "start", "end", "wall time"], make_steps(args.folder)))
        for folder, level in (("dcf_tile", "dcf_tile"), ("recorder_dcf", "recorder_dcf"),
                              ("recorder_dcf_eco", "recorder_dcf")):
            if folder == "recorder_dcf_eco" and not os.path.isdir(os.path.join(args.folder, folder)):
                continue
            print(f"\n{folder}\n")
            print(table(["flow step", "start", "end", "wall time"], flow_steps(args.folder, folder, level)))
    elif args.part == "figures":
        # FOLDER is the build folder.
        print(table(["figure", "dcf_tile", "recorder_dcf (release 1.1)", "recorder_dcf_eco (release 1.2)"],
                    compare_rows(args.folder)))
    elif args.part == "eco-record":
        # FOLDER is the build folder.
        print(eco_record(os.path.join(args.folder, "eco_record"),
                         os.path.join(args.folder, "recorder_dcf_eco", "logs", "asap7", "recorder_dcf", "base"),
                         os.path.join(args.folder, "signoff", "recorder_dcf_eco", "report.json")))
    elif args.part == "eco":
        print(table(["change", "for", "cells", "masters"], eco_rows(args.folder)))
    else:
        print(table(["view", "bytes", "sha256, first 16 digits", "sha256 with dates blanked", "date field"],
                    view_rows(args.folder)))


if __name__ == "__main__":
    main()
