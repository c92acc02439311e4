#!/usr/bin/env python3
"""Static IR drop of the slice at each of its eight positions under the bump array."""

import argparse
import csv
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "ir" / "ir.tcl"
RAILS = ("VDD", "VSS")

# fixed SRAM figures in W, whatever the power run says
MACRO_WATTS = {"fakeram7_64x256": 2.0e-3, "fakeram_256x64": 2.0e-3, "fakeregfile_32x46": 0.8e-3}

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} does not exist")
    return path


def platform_dir():
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def typical_supply():
    found = {}
    for path in sorted(glob.glob(str(platform_dir() / "lib" / "NLDM" / "asap7sc7p5t_*_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", stream.read())
        if not match:
            raise Failure(f"{path} states no nom_voltage")
        found[path] = float(match[1])
    if not found:
        raise Failure("no typical Liberty found in the kit")
    if len(set(found.values())) != 1:
        raise Failure(f"the typical libraries disagree on the supply: {sorted(set(found.values()))}")
    return next(iter(found.values()))


def read_power(path):
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Failure(f"{path}: the first line must be {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number} is not understood: {line!r}")
        if len(fields) != 6 or not math.isfinite(watts) or watts < 0:
            raise Failure(f"{path} line {number} is not understood: {line!r}")
        if fields[0] in rows:
            raise Failure(f"{path} names {fields[0]} twice")
        rows[fields[0]] = (fields[1], watts)
    return rows


def power_table(rows, scale, slice_master, block_watts, path):
    """Each instance's scaled power in W, and the total."""
    table = {}
    for name, (cell, watts) in rows.items():
        if cell in MACRO_WATTS:
            table[name] = MACRO_WATTS[cell] * scale
        elif cell == slice_master:
            if block_watts is None:
                raise Failure(f"{name} is a {slice_master} but the slice's power is not known here")
            table[name] = block_watts
        else:
            table[name] = watts * scale
    with open(path, "w") as stream:
        for name, watts in table.items():
            stream.write(f"{name}\t{watts:.6e}\n")
    return table


def feed_points(sources, bump_map, size, volts, out):
    """Writes one -vsrc file a rail from the pads' feed points, after holding each point to a pad of its net."""
    bumps = []
    die = re.search(r"die of ([\d.]+) x ([\d.]+) um", Path(bump_map).read_text())
    if not die:
        raise Failure(f"{bump_map} does not name the die it was made for")
    with open(bump_map) as stream:
        for row in csv.reader(line for line in stream if not line.startswith("#")):
            if row[0] == "bump":
                continue
            try:
                bumps.append((row[0], row[1], float(row[2]), float(row[3]), float(row[4])))
            except (IndexError, ValueError):
                raise Failure(f"{bump_map}: unreadable line {','.join(row)}")
    points = {}
    for line in Path(sources).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.strip() == "[power]":
            continue
        match = re.fullmatch(r"sources\.(\w+)\s*=\s*\[(.*)\]", line.strip())
        if not match:
            raise Failure(f"{sources}: unreadable line {line[:60]!r}")
        found = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match[2])
        if len(found) != match[2].count("["):
            raise Failure(f"{sources}: unreadable points for {match[1]}")
        points[match[1]] = [(layer, float(x), float(y)) for layer, x, y in found]
    files = {}
    for net in RAILS:
        own = [bump for bump in bumps if bump[1] == net]
        if not own or not points.get(net):
            raise Failure(f"{net} has no bumps in {bump_map} or no feed points in {sources}")
        fed = set()
        for layer, x, y in points[net]:
            pads = [bump[0] for bump in own if abs(x - bump[2]) <= bump[4] / 2 and abs(y - bump[3]) <= bump[4] / 2]
            if layer != "M9" or not pads:
                raise Failure(f"feed point {layer} {x} {y} of {net} lies under no {net} pad of {bump_map}")
            fed.update(pads)
        if missing := sorted({bump[0] for bump in own} - fed):
            raise Failure(f"{net} bumps without a feed point: {' '.join(missing[:5])}")
        files[net] = out / f"{net}.vsrc"
        level = volts if net == "VDD" else 0.0
        with open(files[net], "w") as stream:
            for _, x, y in points[net]:
                stream.write(f"{x:.3f},{y:.3f},{size:.3f},{level}\n")
    counts = {net: len(points[net]) for net in RAILS}, {net: sum(bump[1] == net for bump in bumps) for net in RAILS}
    return files, *counts, f"{die[1]} {die[2]}"


def openroad(args, step, out, environment):
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{step}.log"
    env = os.environ | {"IR_STEP": step, "IR_OUT": str(out), "THREADS": "1"} | environment
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.call([args.openroad, "-no_splash", "-no_init", "-exit", str(SCRIPT)],
                               stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = log.read_text()
    if code != 0 or re.search(r"^\[ERROR", text, re.M):
        tail = "\n".join(line for line in text.splitlines() if "ERROR" in line)[-600:]
        raise Failure(f"OpenROAD {step} in {out} stopped ({tail or 'exit ' + str(code)}); see {log}")
    return text, time.time() - start


def check_psm_log(text, log, watts):
    # unconnected shapes or instances, or sources that PSM made up
    if bad := re.findall(r"^\[WARNING (PSM-00(?:38|39|42|71|72|73))\]", text, re.M):
        raise Failure(f"PSM warned {sorted(set(bad))}; see {log}")
    reports = re.findall(r"^Net\s+:\s+(\w+)\n.*?^Total power\s+:\s*(\S+) W\n.*?^Worstcase IR drop:\s*(\S+) V",
                         text, re.S | re.M)
    if sorted(net for net, _, _ in reports) != sorted(RAILS):
        raise Failure(f"PSM reported no result for every rail; see {log}")
    # PSM prints three digits of the power it placed on the grid
    for net, placed, _ in reports:
        if abs(float(placed) - watts) > 0.006 * watts:
            raise Failure(f"PSM placed {float(placed) * 1e3:.3g} mW on {net} of {watts * 1e3:.4g} mW given; see {log}")
    return {net: float(drop) for net, _, drop in reports}


def read_voltages(path, net, volts):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_HEADER:
            raise Failure(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} is not understood: {row}")
            if len(row) != 6 or not math.isfinite(voltage):
                raise Failure(f"{path} line {number} is not understood: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            rows.append((row[0].replace("\\", ""), row[1], x, y, drop))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def slice_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match[1]) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-odb", default="build/lro_slice/final.odb")
    parser.add_argument("--top-odb", default="build/lro_top/final.odb")
    parser.add_argument("--slice-master", default="lro_slice", help="the slice's cell in the top's power table")
    parser.add_argument("--slice-power", help="instances.tsv of the slice's sign-off power run")
    parser.add_argument("--top-power", help="instances.tsv of the top's sign-off power run")
    parser.add_argument("--activity-default", action="store_true",
                        help="development only: power from OpenSTA's default activity instead of the tsv files")
    parser.add_argument("--connect-supplies", action="store_true",
                        help="development only: run global_connect on databases from before routing")
    parser.add_argument("--slice-sdc", default="constraints/lro_slice_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/lro_top_func.sdc")
    parser.add_argument("--bump-map", default="flow/lro_top/bump_map.csv")
    parser.add_argument("--sources", default="build/lro_top/power_sources.toml")
    parser.add_argument("--feed-size", type=float, default=1.6, help="side of the square at each feed point, um")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--slice-share-pct", type=float, default=0.75)
    parser.add_argument("--top-share-pct", type=float, default=2.25)
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ir_positions.csv").unlink(missing_ok=True)
    try:
        return run(args, out)
    except Failure as failure:
        print(f"ir: FAIL: {failure}", file=sys.stderr)
        (out / "summary.txt").write_text(f"IR analysis could not run: {failure}\n")
        return 1


def run(args, out):
    started = time.time()
    slice_odb, top_odb = need(args.slice_odb, "slice database"), need(args.top_odb, "top database")
    bump_map, sources = need(args.bump_map, "bump map"), need(args.sources, "feed point file")
    volts = typical_supply()
    times = {}

    # instance power
    if args.activity_default:
        macro_libs = " ".join(str(platform_dir() / "lib" / "NLDM" / f"{macro}.lib") for macro in MACRO_WATTS)
        jobs = {"slice": (slice_odb, need(args.slice_sdc, "slice SDC"), macro_libs),
                "top": (top_odb, need(args.top_sdc, "top SDC"), "")}
        with ThreadPoolExecutor(2) as pool:
            done = {level: pool.submit(openroad, args, "power", out / level,
                                       {"IR_ODB": str(odb), "IR_SDC": str(sdc), "IR_MACRO_LIBS": libs})
                    for level, (odb, sdc, libs) in jobs.items()}
            for level, job in done.items():
                times[f"{level} power"] = job.result()[1]
        slice_tsv, top_tsv = out / "slice" / "instances.tsv", out / "top" / "instances.tsv"
        origin = "OpenSTA's default activity (development only, no workload)"
    else:
        if not args.slice_power or not args.top_power:
            raise Failure("give --slice-power and --top-power (sign-off's power/instances.tsv), or --activity-default")
        slice_tsv, top_tsv = need(args.slice_power, "slice power table"), need(args.top_power, "top power table")
        origin = f"sign-off power runs ({slice_tsv}, {top_tsv})"

    slice_rows, top_rows = read_power(slice_tsv), read_power(top_tsv)
    (out / "slice").mkdir(parents=True, exist_ok=True)
    (out / "top").mkdir(parents=True, exist_ok=True)
    slice_table = power_table(slice_rows, args.scale, args.slice_master, None, out / "slice" / "power.tsv")
    slice_watts = sum(slice_table.values())
    top_table = power_table(top_rows, args.scale, args.slice_master, slice_watts, out / "top" / "power.tsv")
    slices = sorted((name for name, (cell, _) in top_rows.items() if cell == args.slice_master), key=slice_index)
    if len(slices) != 8:
        raise Failure(f"the top's power table names {len(slices)} instances of {args.slice_master}, not eight")
    vsrc, point_count, bump_count, bump_die = feed_points(sources, bump_map, args.feed_size, volts, out / "top")

    # both grids
    common = {"IR_VOLTS": str(volts), "IR_CONNECT": "1" if args.connect_supplies else "0"}
    jobs = {"slice": {"IR_ODB": str(slice_odb), "IR_POWER": str(out / "slice" / "power.tsv")},
            "top": {"IR_ODB": str(top_odb), "IR_POWER": str(out / "top" / "power.tsv"),
                    "IR_VSRC_VDD": str(vsrc["VDD"]), "IR_VSRC_VSS": str(vsrc["VSS"]), "IR_BUMP_DIE": bump_die}}
    with ThreadPoolExecutor(2) as pool:
        done = {level: pool.submit(openroad, args, "grid", out / level, common | env) for level, env in jobs.items()}
        logs = {}
        for level, job in done.items():
            logs[level], times[f"{level} grid"] = job.result()
    given = {"slice": sum(slice_table.values()), "top": sum(top_table.values())}
    psm = {level: check_psm_log(text, out / level / "grid.log", given[level]) for level, text in logs.items()}

    # slice alone
    inside = {}
    for net in RAILS:
        rows = read_voltages(out / "slice" / f"{net}.voltage.csv", net, volts)
        inside[net] = max(rows, key=lambda row: row[4])

    # top, at each slice
    at_slice, top_cells = {}, {}
    for net in RAILS:
        rows = read_voltages(out / "top" / f"{net}.voltage.csv", net, volts)
        for name in slices:
            pins = [row for row in rows if row[0] == name and row[1] == net]
            if not pins:
                raise Failure(f"the top's {net} voltages have no row for {name}")
            at_slice[name, net] = max(pins, key=lambda row: row[4])
        top_cells[net] = max((row for row in rows if row[0] not in slices), key=lambda row: row[4])

    # per position
    limit = volts * args.limit_pct / 100
    table, worst, failed = [], {}, False
    for net in RAILS:
        for name in slices:
            top_drop, slice_drop = at_slice[name, net][4], inside[net][4]
            total = top_drop + slice_drop
            ok = total <= limit
            failed |= not ok
            table.append({"slice": name, "rail": net, "top_mv": top_drop * 1e3, "slice_mv": slice_drop * 1e3,
                          "total_mv": total * 1e3, "total_pct": 100 * total / volts, "limit_pct": args.limit_pct,
                          "status": "pass" if ok else "FAIL"})
        worst[net] = max((row for row in table if row["rail"] == net), key=lambda row: row["total_mv"])
    # the top's own cells are held to the same limit
    for net in RAILS:
        failed |= top_cells[net][4] > limit
    with open(out / "ir_positions.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["slice", "rail", "top_mv", "slice_mv", "total_mv", "total_pct", "limit_pct", "status"])
        for row in table:
            writer.writerow([row["slice"], row["rail"], f"{row['top_mv']:.3f}", f"{row['slice_mv']:.3f}",
                             f"{row['total_mv']:.3f}", f"{row['total_pct']:.3f}", f"{row['limit_pct']:g}", row["status"]])

    # summary
    top_own = sum(watts for name, watts in top_table.items() if name not in slices)
    lines = [
        f"Static IR drop at {args.scale:g} x power, typical supply {volts:g} V (from the kit's TT Liberty), "
        f"limit {args.limit_pct:g}% = {limit * 1e3:.2f} mV per rail.",
        f"Estimate: power from {origin}, with the SRAMs at their fixed figures "
        f"({', '.join(f'{name} {watts * 1e3:g} mW' for name, watts in MACRO_WATTS.items())}).",
        f"Databases: slice {args.slice_odb}, top {args.top_odb}"
        + (", with global_connect run on a copy in memory (development only)." if args.connect_supplies else "."),
        f"Slice: {slice_watts * 1e3:.3f} mW over {len(slice_table)} instances, fed at its M6 block pins.",
        f"Top: {top_own * 1e3:.3f} mW in its own cells and {slice_watts * 1e3:.3f} mW in each of eight slices, "
        f"fed at {point_count['VDD']} VDD and {point_count['VSS']} VSS points under "
        f"{bump_count['VDD']} and {bump_count['VSS']} pads.",
        "",
    ]
    for net in RAILS:
        name, _, x, y, drop = inside[net]
        lines.append(f"{net} inside the slice: {drop * 1e3:.3f} mV ({100 * drop / volts:.3f}%, share "
                     f"{args.slice_share_pct:g}%) at {name} ({x:g}, {y:g}); PSM worst node {psm['slice'][net] * 1e3:.3f} mV")
        name, _, x, y, drop = top_cells[net]
        lines.append(f"{net} top cells: {drop * 1e3:.3f} mV ({100 * drop / volts:.3f}%) at {name} ({x:g}, {y:g}), "
                     f"{'pass' if drop <= limit else 'FAIL'}; PSM worst node {psm['top'][net] * 1e3:.3f} mV")
    lines += ["", f"{'slice':<18} {'rail':<4} {'top mV':>8} {'slice mV':>9} {'total mV':>9} {'total %':>8}  status"]
    for row in table:
        lines.append(f"{row['slice']:<18} {row['rail']:<4} {row['top_mv']:8.3f} {row['slice_mv']:9.3f} "
                     f"{row['total_mv']:9.3f} {row['total_pct']:8.3f}  {row['status']}")
    lines.append("")
    for net in RAILS:
        row = worst[net]
        top_pct = 100 * row["top_mv"] / 1e3 / volts
        lines.append(f"worst slice on {net}: {row['slice']}, {row['total_mv']:.3f} mV = {row['total_pct']:.3f}% "
                     f"(top part {top_pct:.3f}% of its {args.top_share_pct:g}% share), {row['status']}")
    times["all"] = time.time() - started
    lines.append("run times: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items()))
    lines.append("verdict: " + ("FAIL" if failed else "pass"))
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
