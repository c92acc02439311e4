#!/usr/bin/env python3
"""Hold slack lost or gained per endpoint between two readings of one design."""

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="endpoint slacks on the repair's wire estimate")
    parser.add_argument("routed", help="endpoint slacks on the routed, extracted database")
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    common = sorted(set(estimate) & set(routed))
    if not common:
        sys.exit("the two readings share no endpoint")
    deltas = sorted(routed[name] - estimate[name] for name in common)
    count = len(deltas)
    print(f"endpoints within 50 ps of hold in both: {count}")
    for share in (0.001, 0.01, 0.05, 0.1, 0.5, 0.9):
        print(f"  {share * 100:5.1f}th percentile of routed less estimate: {deltas[int(share * count)]:+.2f} ps")
    print(f"  worst {deltas[0]:+.2f} ps")
    print("lowest routed slack")
    for name in sorted(common, key=lambda name: routed[name])[:10]:
        print(f"  {name:70s} estimate {estimate[name]:6.2f} routed {routed[name]:6.2f}")
    print("largest losses")
    for name in sorted(common, key=lambda name: routed[name] - estimate[name])[:10]:
        print(f"  {name:70s} estimate {estimate[name]:6.2f} routed {routed[name]:6.2f}")


if __name__ == "__main__":
    main()
