#!/usr/bin/env python3
"""Manifest of the hand-off views, written to README.txt in the views folder."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"views: {message}")


def expected(args):
    """{path in the views folder: (writer, source)} of every view."""
    build = args.build
    slice_level, top = args.levels
    modules = {slice_level: slice_level, top: args.top_module}
    views = {}
    for level, constraints in zip(args.levels, args.constraints):
        final = f"{build}/{level}/final"
        views[f"{level}/{level}.gds"] = ("KLayout def2stream.py (flow/flow.mk), copied", f"{final}.gds")
        views[f"{level}/{level}.v"] = ("flow/lib/final.tcl, copied", f"{final}.v")
        for corner in CORNERS:
            views[f"{level}/{level}_{corner}.lib"] = (
                "flow/lib/abstract.tcl and flow/lib/view_limits.py, copied",
                f"{build}/{level}/abstract/{modules[level]}_{corner}.lib")
            views[f"{level}/{level}_{corner}.spef"] = ("flow/lib/final.tcl, copied", f"{final}.spef")
        for mode in MODES:
            views[f"{level}/{level}_{mode}.sdc"] = (
                "flow/views/sdc.tcl", f"{final}.odb, {final}.spef, constraints/{constraints}_{mode}.sdc")
    views[f"{slice_level}/{slice_level}_scan.json"] = ("flow/views/scan_chains.tcl",
                                                       f"{build}/{slice_level}/final.odb")
    views[f"{top}/{top}_scan.json"] = ("flow/views/scan_chains.tcl",
                                       f"{build}/{top}/final.odb, {slice_level}/{slice_level}_scan.json")
    views[f"{slice_level}/{slice_level}.lef"] = ("flow/lib/lef.tcl, checked by flow/views/lef_outline.py, copied",
                                                 f"{build}/{slice_level}/abstract/{slice_level}.lef")
    views[f"{top}/{top}.lef"] = ("flow/views/lef.tcl", f"{build}/{top}/final.odb")
    views[f"{top}/bumps.png"] = ("flow/views/bumps.tcl", f"{build}/{top}/final.odb, {args.bump_map}")
    return views


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def corner_process(kit):
    with open(kit) as handle:
        match = re.search(r"set corner_process \{([^}]*)\}", handle.read())
    if not match:
        fail(f"{kit} sets no corner_process")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def operating_point(path):
    """(voltage, temperature) that a Liberty view declares."""
    with open(path) as handle:
        header = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", header)
    if not voltage or not temperature:
        fail(f"{path} declares no nominal voltage and temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def scan_chains(views, levels):
    """Each level's chains by index, with the top's block chains checked against the slice's."""
    top = levels[1]
    chains = {}
    for level in levels:
        path = os.path.join(views, f"{level}/{level}_scan.json")
        try:
            with open(path) as handle:
                chains[level] = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path} is no scan description ({error})")
        for index, chain in chains[level].items():
            if "flops" in chain and chain["length"] != len(chain["flops"]):
                fail(f"chain {index} of {path} has a length of {chain['length']} and {len(chain['flops'])} flops")
    for index, chain in chains[top].items():
        if "block" not in chain:
            continue
        inner = chains.get(chain["block"]["master"], {}).get(chain["block"]["chain"])
        if inner is None or inner["length"] != chain["length"]:
            fail(f"chain {index} of {top}_scan.json does not agree with the chain of "
                 f"{chain['block']['master']} that it runs through")
    return chains


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "The commit of the checkout is not known."
    return f"The checkout was at commit {commit}{', with uncommitted changes' if changes else ''}."


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the views folder")
    parser.add_argument("--build", required=True, help="the build root as the make file names it")
    parser.add_argument("--kit", default="flow/lib/kit.tcl")
    parser.add_argument("--levels", nargs=2, default=["lro_slice", "lro_top"], metavar=("SLICE", "TOP"))
    parser.add_argument("--top-module", help="the top's module, which names its Liberty abstract (default TOP)")
    parser.add_argument("--constraints", nargs=2, metavar=("SLICE", "TOP"),
                        help="names of the levels' constraints/NAME_MODE.sdc (default the levels)")
    parser.add_argument("--bump-map", default="flow/lro_top/bump_map.csv")
    parser.add_argument("--target", default="make views (flow/views.mk)", help="what wrote the views, for the text")
    args = parser.parse_args()
    args.top_module = args.top_module or args.levels[1]
    args.constraints = args.constraints or args.levels
    levels = args.levels
    slice_level, top = levels

    views = expected(args)
    for name in views:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    for level in levels:
        for name in os.listdir(os.path.join(args.views, level)):
            if f"{level}/{name}" not in views:
                fail(f"{level}/{name} in {args.views} is no view of this list; remove it")
    sums = {name: digest(os.path.join(args.views, name)) for name in views}

    # corners as the Liberty views declare them
    process = corner_process(args.kit)
    corners = [("corner", "process", "voltage", "temperature")]
    for corner in CORNERS:
        points = {operating_point(os.path.join(args.views, f"{level}/{level}_{corner}.lib")) for level in levels}
        if len(points) != 1:
            fail(f"the {corner} views of {' and '.join(levels)} declare different operating points")
        if corner not in process:
            fail(f"{args.kit} gives no process for the {corner} corner")
        voltage, temperature = points.pop()
        corners.append((corner, process[corner], f"{voltage:.2f} V", f"{temperature:g} C"))

    for level in levels:
        if len({sums[f"{level}/{level}_{corner}.spef"] for corner in CORNERS}) != 1:
            fail(f"the SPEF files of {level} differ, but the kit has one extraction")

    chains = scan_chains(args.views, levels)
    scan_rows = [("level", "chains", "own flops", "chains through a slice")]
    for level in levels:
        own = sum(chain["length"] for chain in chains[level].values() if "flops" in chain)
        through = sum(1 for chain in chains[level].values() if "block" in chain)
        scan_rows.append((level, str(len(chains[level])), str(own), str(through)))

    files = [("file", "written by", "from")]
    files += [(name, writer, source) for name, (writer, source) in sorted(views.items())]

    paragraphs = [
        f"The views below were written by {args.target} from the final databases under "
        f"{args.build}. {checkout()} The work folder beside them holds the sessions' logs and run-time "
        "copies of kit files, and is no view.",
        "Voltage and temperature are those that the Liberty views declare. The Liberty views are timing "
        "models of the routed levels with their extracted parasitics, written one corner a session from "
        "the func constraints without driving cells. Each carries its level's own clock insertion delay, "
        "a transition limit of 320 ps on every input pin and, on every output pin, the load at which the "
        "pin's transition reaches 320 ps.",
        "The kit has one extraction rule file (rcx_patterns.rules), so each level has a single "
        "extraction. Its three SPEF files are copies of final.spef under the corner names and have the "
        "same content.",
        "Each SDC file holds the constraints of one mode (func, shift) as OpenSTA resolved them on the "
        "routed database with its parasitics and propagated clocks. Port budgets are given against the "
        "clock arrival at one register's clock pin (-reference_pin), the register nearest the mean "
        "arrival of its clock at the three corners.",
        f"The slice abstract ({slice_level}/{slice_level}.lef) is clipped to its SIZE when it is written, since "
        "write_abstract_lef bloats the obstructions past the top edge, and it is refused when any pin "
        "or obstruction shape lies outside that outline.",
        f"In {top}/bumps.png the filled pads are VDD and the open ones VSS, each labelled with its bump "
        "and net, over the M9 straps and the slice outlines.",
        f"Each scan description ({slice_level}_scan.json, {top}_scan.json) is traced in the routed netlist "
        "of final.odb, from each scan_in port through buffers and inverters to exactly one SI pin, and "
        "from each flop's QN on to the next, until the scan_out port of the same index. The flow's own "
        "chain report is not read. In shift mode scan_en and test_mode must be held at 1, as the "
        "description's shift entry names them. Every flop inverts once, because the kit's scan flops "
        "have only a QN output, and so does every inverter on a hop. A chain of odd parity therefore "
        "returns the bits shifted in complemented. A top chain that runs through a slice copy names the "
        "instance and the slice's own chain, and its length and inversions include that chain's. The "
        "chains are listed below, and the fields of a chain in the table after them.",
    ]
    wrapped = [textwrap.fill(paragraph, 78) for paragraph in paragraphs]
    fields = [
        ("field", "meaning"),
        ("chain", "index k of the ports scan_in[k] and scan_out[k]"),
        ("clock", "clock port behind the flops' CLK pins, through buffers and clock gates"),
        ("scan_in, scan_out", "the chain's ports"),
        ("length", "flops between the two ports"),
        ("inversions, parity", "QN outputs and inverters between the two ports, and whether odd or even"),
        ("flops", "instance names in shift order, the first next to scan_in"),
        ("block", "instance, master and chain index of the block chain that a top chain runs through"),
    ]
    sections = [
        "Chipata-LRO hand-off views",
        wrapped[0],
        "Corners",
        table(corners),
        *wrapped[1:-1],
        "Scan chains",
        wrapped[-1],
        table(scan_rows),
        table(fields),
        "Files",
        table(files),
        "Digests, for sha256sum -c in this folder",
        "\n".join(f"{sums[name]}  {name}" for name in sorted(views)),
    ]
    text = "\n\n".join(sections) + "\n"
    with open(os.path.join(args.views, "README.txt"), "w") as handle:
        handle.write(text)
    print(f"views: {len(views)} files listed in {os.path.join(args.views, 'README.txt')}")


if __name__ == "__main__":
    main()
