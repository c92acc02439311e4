#!/usr/bin/env python3
"""Four-state reset simulation of a gate-level netlist in Icarus."""

import argparse
import os
import sys

import netlist

# the outputs that say whether a port transfers, by kind of level
CONTROLS = {
    "slice": ("seg_credit", "agg_valid", "ring_out"),
    "top": ("seg_ready", "dma_valid", "ring_out"),
}
CLK_PS = 1250
RING_CLK_PS = 5000
RESET_RING_CYCLES = 16
SETTLE_RING_CYCLES = 10
RUN_CLK_CYCLES = 800


def testbench(module, controls, apply_reset):
    ports = {
        "clk": "clk",
        "ring_clk": "ring_clk",
        "rst_n": "rst_n",
        "ring_rst_n": "ring_rst_n",
        "dma_ready": "1'b1",
        "agg_ready": "1'b1",
    }
    for name in controls:
        ports[name] = name
    wires = "\n".join(f"  wire [{module.ports[name][1] - 1}:0] {name};" for name in controls)
    watched = "{" + ", ".join(controls) + "}"
    names = " ".join(controls)
    reset_level = "1'b0" if apply_reset else "1'b1"
    return f"""`timescale 1ps/1ps
module reset_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = {reset_level};
  reg ring_rst_n = {reset_level};
  reg checking = 1'b0;
  integer unknown = 0;
  integer credits = 0;
{wires}

  always #{CLK_PS // 2} clk = ~clk;
  always #{RING_CLK_PS // 2} ring_clk = ~ring_clk;

  {module.name} dut (
{netlist.port_connections(module, ports)}
  );

  always @(negedge clk) begin
    if (checking && ^{watched} === 1'bx) begin
      if (unknown < 5) $display("unknown at %0t ps: {names} = %b", $time, {watched});
      unknown = unknown + 1;
    end
    if (checking && {controls[0]} === 1'b1) credits = credits + 1;
  end

  initial begin
    repeat ({SETTLE_RING_CYCLES}) @(posedge ring_clk);
    checking = 1'b1;
    repeat ({RESET_RING_CYCLES - SETTLE_RING_CYCLES}) @(posedge ring_clk);
    #{RING_CLK_PS // 4};
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat ({RUN_CLK_CYCLES}) @(posedge clk);
    #{CLK_PS // 4};
    $display("result: %0d samples with X or Z, {controls[0]} high in %0d samples", unknown, credits);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="the slice netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-reset", action="store_true", help="leave both resets high (must fail)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return run(args)
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1


def run(args):
    modules = netlist.read(args.netlist)
    instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
    roots = [name for name in modules if name not in instantiated]
    if len(roots) != 1:
        raise RuntimeError(f"{args.netlist} has {len(roots)} modules that nothing instantiates, not one")
    level = roots[0]
    module = modules[level]

    # The level's kind follows from its ports, since the derivative renames the slice.
    kinds = [kind for kind, controls in CONTROLS.items() if all(name in module.ports for name in controls)]
    if len(kinds) != 1:
        raise RuntimeError(f"the ports of {level} match {len(kinds)} of the levels' control sets "
                           f"({'; '.join(', '.join(controls) for controls in CONTROLS.values())}), not one")
    controls = CONTROLS[kinds[0]]
    paths = [args.netlist]
    designs = [modules]
    if kinds[0] == "top":
        if not args.slice_netlist:
            raise RuntimeError("the top needs --slice-netlist")
        paths.append(args.slice_netlist)
        designs.append(netlist.read(args.slice_netlist))

    bench = testbench(module, controls, not args.no_reset)
    output = netlist.simulate(args.work, paths, designs, bench, "reset_tb", args.timeout)
    print(output.strip())
    result = [line for line in output.splitlines() if line.startswith("result:")]
    if not result:
        raise RuntimeError("the simulation ended without a result")
    unknown = int(result[0].split()[1])
    passed = unknown == 0
    print(f"{level}: {', '.join(controls)} {'known' if passed else 'unknown'} "
          f"from {SETTLE_RING_CYCLES} ring_clk cycles into reset to {RUN_CLK_CYCLES} clk cycles after it")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
