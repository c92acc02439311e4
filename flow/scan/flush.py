#!/usr/bin/env python3
"""Scan chain flush of a stitched netlist, with cell models from the kit's Liberty."""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

import netlist

BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
FIRST_STAGE = re.compile(r"u_sync[^.]*\.stage1\b")
TAIL = 64
PERIOD_PS = 10000


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\d+)\s+(\w+)\s+(\d+)\s+\d+\s+(odd|even)\s+[\d.]+\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                chains[int(match.group(1))] = {
                    "clock": match.group(2),
                    "flops": int(match.group(3)),
                    "parity": 1 if match.group(4) == "odd" else 0,
                    "first": match.group(5).replace("\\", ""),
                    "last": match.group(6).replace("\\", ""),
                }
    if not chains:
        raise RuntimeError(f"{path} lists no chains")
    return chains


class Chains:
    """Scan paths of one module, traced from scan_in to scan_out."""

    def __init__(self, module):
        self.module = module
        self.loads = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.assigned = defaultdict(list)
        for left, right in module.assigns:
            self.assigned[right].append(left)

    def master(self, name):
        return self.module.instances[name][0]

    def pin(self, name, pin):
        return self.module.instances[name][1].get(pin)

    def scan_stops(self, net):
        """Scan inputs and scan_out ports reached through buffers and inverters."""
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                stops.append((net, inversions))
            frontier.extend((left, inversions) for left in self.assigned[net])
            for name, pin in self.loads[net]:
                master = self.master(name)
                if master.startswith("SDF") and pin == "SI":
                    stops.append((name, inversions))
                elif pin == "A" and BUFFER.match(master) and self.pin(name, "Y"):
                    frontier.append((self.pin(name, "Y"), inversions))
                elif pin == "A" and INVERTER.match(master) and self.pin(name, "Y"):
                    frontier.append((self.pin(name, "Y"), inversions + 1))
        return stops

    def trace(self, chain):
        """Flops of a chain in shift order and its inversions, or an error."""
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            stops = self.scan_stops(net)
            where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
            if len(stops) != 1:
                return flops, inversions, f"{where} the scan path reaches {len(stops)} scan inputs or ports"
            stop, count = stops[0]
            inversions += count
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{chain}]":
                    return flops, inversions, f"ends on {stop}"
                return flops, inversions, None
            if stop in flops:
                return flops, inversions, f"loops back to {stop}"
            flops.append(stop)
            inversions += 1
            net = self.pin(stop, "QN")

    def feeds_data(self, net, flop, depth=4):
        """True if net reaches the D pin of flop through at most depth gates."""
        nets = {net}
        for _ in range(depth):
            following = set()
            for current in nets:
                for name, pin in self.loads[current]:
                    master = self.master(name)
                    if master.startswith(("SDF", "DFF")):
                        if name == flop and pin == "D":
                            return True
                        continue
                    for output in OUTPUT_PINS:
                        if self.pin(name, output):
                            following.add(self.pin(name, output))
            nets = following
        return False

    def synchronizer_error(self, flops):
        for index, flop in enumerate(flops):
            if not FIRST_STAGE.search(flop):
                continue
            if index == len(flops) - 1:
                return f"ends on the synchronizer first stage {flop}"
            if not self.feeds_data(self.pin(flop, "QN"), flops[index + 1]):
                return f"{flop} is followed by {flops[index + 1]}, not by its second stage"
        return None


def break_chain(text, module, flops, index):
    """Netlist text with the SI of flops[index] moved to the input of the flop before it."""
    def statement(name):
        pattern = r"(?:^|\s)\\?" + re.escape(name) + r"\s*\(([^;]*?)\);"
        match = re.search(pattern, text)
        if not match:
            raise RuntimeError(f"cannot find {name} in the netlist text")
        return match

    target = statement(flops[index])
    if index == 0:
        source = ".SI(scan_en)"
    else:
        source = re.search(r"\.SI\s*\([^)]*\)", statement(flops[index - 1]).group(1)).group(0)
    body = re.sub(r"\.SI\s*\([^)]*\)", lambda _: source, target.group(1))
    return text[:target.start(1)] + body + text[target.end(1):]


def testbench(module, width, cycles):
    ports = {
        "clk": "clk",
        "ring_clk": "clk",
        "scan_en": "1'b1",
        "test_mode": "1'b1",
        "rst_n": "1'b1",
        "ring_rst_n": "1'b1",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    }
    return f"""`timescale 1ps/1ps
module scan_flush_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  always #{PERIOD_PS // 2} clk = ~clk;

  {module.name} dut (
{netlist.port_connections(module, ports)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(samples, "%b\\n", scan_out);
      if (cycle < {cycles}) scan_in = pattern[cycle];
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.txt of the netlist's level")
    parser.add_argument("--slice-netlist", help="the slice netlist, for the top's pass-through chains")
    parser.add_argument("--slice-report", help="scan_chains.txt of the slice")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="break_at", metavar="CHAIN:INDEX",
                        help="move the SI of flop INDEX of an own chain onto the input of the flop before it")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        return flush(args)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1


def flush(args):
    os.makedirs(args.work, exist_ok=True)
    report = read_report(args.report)
    modules = netlist.read(args.netlist)
    top_name = next(name for name, module in modules.items()
                    if "scan_in" in module.ports and not any(
                        master == name for other in modules.values()
                        for master, _ in other.instances.values()))
    top = modules[top_name]
    chains = Chains(top)
    width = top.ports["scan_in"][1]
    netlist_paths = [args.netlist]
    all_modules = [modules]

    # expected length and parity of every port
    expected = {}
    labels = {}
    for chain, entry in report.items():
        expected[chain] = (entry["flops"], entry["parity"], entry["clock"])
        labels[chain] = "own"
    slice_chains = None
    if width > len(report):
        if not (args.slice_netlist and args.slice_report):
            raise RuntimeError(f"{width - len(report)} chains pass through to slices: "
                               "give --slice-netlist and --slice-report")
        slice_report = read_report(args.slice_report)
        slice_modules = netlist.read(args.slice_netlist)
        blocks = sorted({master for master, _ in top.instances.values() if master in slice_modules})
        if len(blocks) != 1:
            raise RuntimeError(f"{args.slice_netlist} defines {len(blocks)} of the masters that {top_name} "
                               f"instantiates ({', '.join(blocks) or 'none'}), not one slice module")
        slice_chains = Chains(slice_modules[blocks[0]])
        netlist_paths.append(args.slice_netlist)
        all_modules.append(slice_modules)
        per_slice = len(slice_report)
        if (width - len(report)) % per_slice:
            raise RuntimeError(f"{width - len(report)} pass-through chains are not whole slices")
        for chain in range(len(report), width):
            offset = chain - len(report)
            entry = slice_report[offset % per_slice]
            expected[chain] = (entry["flops"], entry["parity"], entry["clock"])
            labels[chain] = f"slice {offset // per_slice} chain {offset % per_slice}"
    if sorted(expected) != list(range(width)):
        raise RuntimeError(f"the reports cover chains {sorted(expected)}, the ports 0..{width - 1}")

    # structure: path, length, parity and synchronizer order
    problems = {}
    traced = {}
    for chain in report:
        flops, inversions, error = chains.trace(chain)
        traced[chain] = flops
        length, parity, _ = expected[chain]
        if error is None and len(flops) != length:
            error = f"{len(flops)} flops traced, the report says {length}"
        if error is None and inversions % 2 != parity:
            error = f"{inversions} inversions traced, the report's parity is {'odd' if parity else 'even'}"
        if error is None:
            error = chains.synchronizer_error(flops)
        if error:
            problems[chain] = "structure: " + error
    if slice_chains:
        for index, entry in slice_report.items():
            flops, inversions, error = slice_chains.trace(index)
            if error is None and len(flops) != entry["flops"]:
                error = f"{len(flops)} flops traced, the slice report says {entry['flops']}"
            if error is None:
                error = slice_chains.synchronizer_error(flops)
            if error:
                for chain, label in labels.items():
                    if label.endswith(f" chain {index}"):
                        problems[chain] = "structure in the slice: " + error

    # a broken copy for the check of this check
    if args.break_at:
        chain, index = (int(part) for part in args.break_at.split(":"))
        if chain not in traced or not 0 <= index < len(traced[chain]):
            raise RuntimeError(f"--break {args.break_at}: no such own chain and flop")
        with open(args.netlist) as handle:
            text = handle.read()
        broken = os.path.join(args.work, "broken_" + os.path.basename(args.netlist))
        with open(broken, "w") as handle:
            handle.write(break_chain(text, top, traced[chain], index))
        print(f"chain {chain}: SI of {traced[chain][index]} moved, netlist {broken}")
        netlist_paths[0] = broken
        top = netlist.read(broken)[top_name]
        chains = Chains(top)
        flops, _, error = chains.trace(chain)
        if error is None and len(flops) != expected[chain][0]:
            error = f"{len(flops)} flops traced, the report says {expected[chain][0]}"
        if error:
            problems[chain] = "structure: " + error

    # every chain its own stream of random runs of 1 to 15 equal bits, longer than the chain
    cycles = max(length for length, _, _ in expected.values()) + TAIL
    streams = [runs(random.Random(chain), cycles) for chain in range(width)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")
    samples_path = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    netlist.simulate(args.work, netlist_paths, all_modules, testbench(top, width, cycles),
                     "scan_flush_tb", args.timeout)
    with open(samples_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise RuntimeError(f"{len(samples)} samples of scan_out, {cycles} expected")

    # after edge t the last flop holds the bit driven before edge t - length + 1
    passed = failed = 0
    for chain in range(width):
        length, parity, clock = expected[chain]
        seen = [samples[cycle][width - 1 - chain] for cycle in range(cycles)]
        wanted = [str(streams[chain][cycle - length] ^ parity) for cycle in range(1, cycles + 1)]
        mismatches = [cycle for cycle in range(length, cycles + 1)
                      if seen[cycle - 1] != wanted[cycle - 1]]
        status = "pass"
        if mismatches:
            fit = best_fit(streams[chain], seen, cycles, length)
            status = f"FAIL shift: {len(mismatches)} of {cycles - length + 1} bits wrong, " + fit
        if chain in problems:
            status = (status + "; " if mismatches else "FAIL ") + problems[chain]
        if status == "pass":
            passed += 1
        else:
            failed += 1
        print(f"chain {chain:3d}  {labels[chain]:<18} {clock:<9} {length:5d} flops  {status}")
    print(f"{width} chains, {cycles} shift cycles")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def runs(generator, count):
    bits = []
    value = generator.getrandbits(1)
    while len(bits) < count:
        bits.extend([value] * generator.randint(1, 15))
        value ^= 1
    return bits[:count]


def best_fit(stream, seen, cycles, expected):
    """Length and polarity near the expected length that explain the samples best."""
    best = (0, None, None)
    for length in range(max(1, expected - TAIL), min(cycles - 8, expected + TAIL)):
        for parity in (0, 1):
            checked = range(length, cycles + 1)
            score = sum(seen[cycle - 1] == str(stream[cycle - length] ^ parity) for cycle in checked)
            share = score / len(checked)
            if share > best[0]:
                best = (share, length, parity)
    share, length, parity = best
    if share < 0.99:
        return f"no shift length within {TAIL} flops of it fits"
    return f"shifts like {length} flops ({'odd' if parity else 'even'} parity)"


if __name__ == "__main__":
    sys.exit(main())
