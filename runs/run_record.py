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


# FIGURES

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
    levels = [("dcf_tile", None), ("recorder_dcf", "checks")]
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
    parser.add_argument("part", choices=["steps", "views", "figures"])
    parser.add_argument("folder", help="build folder for steps and figures, hand-off folder for views")
    args = parser.parse_args()

    if args.part == "steps":
        print(table(["step", "start", "end", "wall time"], make_steps(args.folder)))
        for folder, level in (("dcf_tile", "dcf_tile"), ("recorder_dcf", "recorder_dcf")):
            print(f"\n{folder}\n")
            print(table(["flow step", "start", "end", "wall time"], flow_steps(args.folder, folder, level)))
    elif args.part == "figures":
        # FOLDER is the build folder.
        print(table(["figure", "dcf_tile", "recorder_dcf"], compare_rows(args.folder)))
    else:
        print(table(["view", "bytes", "sha256, first 16 digits", "sha256 with dates blanked", "date field"],
                    view_rows(args.folder)))


if __name__ == "__main__":
    main()
