#!/usr/bin/env python3
"""Structure names of a merged GDS: the ones that must be there and the ones that must not."""

import argparse
import os
import sys

import klayout.db as kdb


def placements(layout, index):
    """Placements of one structure in every other structure, arrays counted whole."""
    count = 0
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index == index:
                count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--present", action="append", default=[], metavar="NAME",
                        help="a structure that must be defined, with shapes or placements of its own")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME",
                        help="a structure that must not be in the file")
    args = parser.parse_args()
    if not args.present and not args.absent:
        print("FAIL: no structure name to check")
        return 1
    if not os.path.isfile(args.gds):
        print(f"FAIL: {args.gds} does not exist")
        return 1

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: {args.gds} cannot be read: {error}")
        return 1
    tops = sorted(cell.name for cell in layout.top_cells())
    print(f"{args.gds}: {layout.cells()} structures, top {', '.join(tops) or 'none'}")

    failures = 0
    for name in args.absent:
        cell = layout.cell(name)
        if cell is None:
            print(f"ok: no structure {name}")
        else:
            print(f"FAIL: structure {name} is present, placed {placements(layout, cell.cell_index())} times")
            failures += 1

    # A structure that is only referenced reads as a ghost cell, and a
    # placeholder from an abstract reads as an empty one; neither is a layout.
    for name in args.present:
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL: structure {name} is not present")
            failures += 1
        elif cell.is_ghost_cell() or cell.is_empty():
            print(f"FAIL: structure {name} is referenced but holds no shapes or placements")
            failures += 1
        else:
            print(f"ok: structure {name} is present, placed {placements(layout, cell.cell_index())} times")

    if failures:
        print(f"check_gds_names: {failures} failures")
        return 1
    print("check_gds_names: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
