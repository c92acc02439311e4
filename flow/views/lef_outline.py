#!/usr/bin/env python3
"""Refuse a LEF abstract whose pin or obstruction shapes reach past its SIZE."""

import argparse
import sys

SHOWN = 10


def shapes(path):
    """(macro, size, origin, line number, owner, layer, points) of every RECT and POLYGON."""
    macro = size = owner = layer = None
    origin = (0.0, 0.0)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro, size, origin, owner, layer = words[1], None, (0.0, 0.0), None, None
            elif macro is None:
                continue
            elif keyword == "END" and words[1:2] == [macro]:
                macro = None
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                owner = f"PIN {words[1]}"
            elif keyword == "OBS":
                owner = "OBS"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[1:words.index(";")]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if "ITERATE" in values:
                    sys.exit(f"views: {path}:{number}: {keyword} ITERATE is not checked; write the shapes out")
                if size is None:
                    sys.exit(f"views: {path}:{number}: MACRO {macro} has a shape ahead of its SIZE")
                coordinates = [float(value) for value in values if value not in ("(", ")")]
                points = list(zip(coordinates[0::2], coordinates[1::2]))
                yield macro, size, origin, number, owner, layer, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the LEF abstract to check")
    args = parser.parse_args()

    # shapes sit at their coordinate plus ORIGIN, inside 0 0 to SIZE
    outside = []
    macros = {}
    for macro, size, origin, number, owner, layer, points in shapes(args.lef):
        macros[macro] = size
        width, height = size
        for x, y in points:
            x += origin[0]
            y += origin[1]
            if x < -1e-6 or y < -1e-6 or x > width + 1e-6 or y > height + 1e-6:
                outside.append(f"  line {number}: MACRO {macro} {owner} LAYER {layer} "
                               f"{' '.join(f'{x:g} {y:g}' for x, y in points)} against SIZE {width:g} BY {height:g}")
                break
    if not macros:
        sys.exit(f"views: {args.lef} has no MACRO with shapes")
    if outside:
        shown = "\n".join(outside[:SHOWN])
        more = f"\n  and {len(outside) - SHOWN} more" if len(outside) > SHOWN else ""
        count = f"{len(outside)} shapes lie" if len(outside) > 1 else "1 shape lies"
        sys.exit(f"views: {args.lef}: {count} outside the SIZE of the macro\n{shown}{more}")
    for macro, (width, height) in macros.items():
        print(f"views: {args.lef}: every shape of {macro} lies inside its SIZE {width:g} BY {height:g}")


if __name__ == "__main__":
    main()
