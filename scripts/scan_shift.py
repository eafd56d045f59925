#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_FLAVOURS = ["LVT", "SLVT"]


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def read_chains(report):
    chains = []
    with open(report) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append({"in": fields[2], "out": fields[3], "flops": [],
                               "inversions": int(fields[fields.index("inversions") + 1])})
            elif fields:
                chains[-1]["flops"].append(fields[0])
    return chains


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


def module_lines(netlist, top):
    inside = False
    with open(netlist) as file:
        for line in file:
            if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                return
            elif inside:
                yield line


def scan_flops(netlist, top):
    flops = set()
    for line in module_lines(netlist, top):
        match = re.match(r"\s*SDFH\w+\s+(\S+)", line)
        if match:
            flops.add(match.group(1).lstrip("\\"))
    return flops


def macro_instances(netlist, top, module):
    names = []
    for line in module_lines(netlist, top):
        match = re.match(rf"\s*{module}\s+(\S+)\s*\(", line)
        if match:
            names.append(match.group(1).lstrip("\\"))
    return names


def check_chains(chains, netlist, top, report):
    on_chains = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    in_netlist = {flop.replace("\\", "") for flop in scan_flops(netlist, top)}
    if not in_netlist:
        fail(f"no scan flops in module {top} of {netlist}")
    if len(on_chains) != len(set(on_chains)) or set(on_chains) != in_netlist:
        fail(f"{len(in_netlist)} scan flops in {top}, {len(set(on_chains))} on the chains of {report}")


def make_models(work):
    libraries = []
    for vt in VT_FLAVOURS:
        for group in LIBERTY_GROUPS:
            names = [name for name in os.listdir(LIBERTY_DIR)
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm") and ".lib" in name]
            if len(names) != 1:
                fail(f"expected one TT Liberty file for {group} {vt} in {LIBERTY_DIR}, found {names}")
            source = os.path.join(LIBERTY_DIR, names[0])
            target = os.path.join(work, f"{group}_{vt}.lib")
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as original, open(target, "wb") as copy:
                shutil.copyfileobj(original, copy)
            libraries.append(target)

    raw = os.path.join(work, "cells_raw.v")
    script = "; ".join([f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in libraries]
                       + [f"write_verilog -noattr {raw}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)

    # Flop outputs change 1 ps after the edge, so that no flop behind a
    # longer branch of the clock tree samples its neighbour's new value.
    with open(raw) as file:
        text = file.read()
    text = re.sub(r"(always @\(posedge CLK\)\s*\n\s*\w+) <= ", r"\1 <= #0.001 ", text)

    # Yosys leaves out the clock gates, whose latch has no function.
    gates = []
    for path in libraries:
        with open(path) as file:
            gates += re.findall(r"cell \((ICG\w+)\)", file.read())
    for gate in sorted(set(gates)):
        text += (f"\nmodule {gate}(CLK, ENA, SE, GCLK);\n"
                 "  input CLK, ENA, SE;\n"
                 "  output GCLK;\n"
                 "  reg enabled;\n"
                 "  always @*\n"
                 "    if (!CLK)\n"
                 "      enabled = ENA | SE;\n"
                 "  assign GCLK = CLK & enabled;\n"
                 "endmodule\n")

    models = os.path.join(work, "cells.v")
    with open(models, "w") as file:
        file.write("`timescale 1ns/1ps\n" + text)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain report of the flow; default: scan_chains.rpt beside the results")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="pxd_tile")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro", help="module of a hardened block that the top instantiates")
    parser.add_argument("--macro-netlist", help="final netlist of that block")
    parser.add_argument("--macro-chains", help="chain report of that block")
    arguments = parser.parse_args()

    netlist = os.path.abspath(arguments.netlist)
    report = arguments.chains or os.path.join(
        os.path.dirname(netlist).replace("/results/", "/reports/"), "scan_chains.rpt")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    chains = read_chains(report)
    if not chains:
        fail(f"no chains in {report}")
    check_chains(chains, netlist, arguments.top, report)

    # Chain j of block instance k is brought to scan_in[k * n + j] and
    # scan_out[k * n + j] of the top, with n chains in each block.
    sources = [netlist]
    if arguments.macro:
        if not (arguments.macro_netlist and arguments.macro_chains):
            fail("--macro needs --macro-netlist and --macro-chains")
        macro_chains = read_chains(arguments.macro_chains)
        if not macro_chains:
            fail(f"no chains in {arguments.macro_chains}")
        check_chains(macro_chains, arguments.macro_netlist, arguments.macro, arguments.macro_chains)
        instances = macro_instances(netlist, arguments.top, arguments.macro)
        if not instances:
            fail(f"no instance of {arguments.macro} in {netlist}")
        for instance in instances:
            index = int(re.search(r"(\d+)$", instance).group(1))
            for number, chain in enumerate(macro_chains):
                port = index * len(macro_chains) + number
                chains.append({"in": f"scan_in[{port}]", "out": f"scan_out[{port}]",
                               "flops": [f"{instance}/{flop}" for flop in chain["flops"]],
                               "inversions": chain["inversions"]})
        sources.append(os.path.abspath(arguments.macro_netlist))
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["in"]).group(1)))
    for number, chain in enumerate(chains):
        for side in ("in", "out"):
            if chain[side] != f"scan_{side}[{number}]":
                fail(f"chain {number} is brought to {chain[side]}")

    # stimulus and expected bits, one line a cycle, chain 0 rightmost
    # Every SDFH inverts, so a chain of n flops returns its input n cycles
    # later, inverted n times.
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = 2 * max(lengths) + 64
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.mem"), "w") as file:
        for bits in stimulus:
            file.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(work, "expected.mem"), "w") as file:
        for cycle in range(cycles):
            bits = []
            for chain, length in enumerate(lengths):
                source = cycle - length + 1
                bits.append("x" if source < 0 else str(stimulus[source][chain] ^ (chains[chain]["inversions"] % 2)))
            file.write("".join(reversed(bits)) + "\n")

    # testbench
    inputs = {port["in"].split("[")[0] for port in chains}
    outputs = {port["out"].split("[")[0] for port in chains}
    connections = []
    for direction, name, width in read_ports(netlist, arguments.top):
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_enable":
            connections.append(".scan_enable(1'b1)")
        elif name in inputs:
            connections.append(f".{name}(scan_in)")
        elif name in outputs:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    count = len(chains)
    length_list = " ".join(str(length) for length in lengths)
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] stimulus [0:{cycles - 1}];
  reg [{count - 1}:0] expected [0:{cycles - 1}];
  integer cycle;
  integer chain;
  integer checked;
  integer wrong;

  {arguments.top} dut ({", ".join(connections)});

  // The clock starts low, so that every clock gate's latch opens first.
  initial begin
    clk = 1'b0;
    #20;
    forever #5 clk = ~clk;
  end

  initial begin
    $readmemb("{work}/stimulus.mem", stimulus);
    $readmemb("{work}/expected.mem", expected);
    checked = 0;
    wrong = 0;
    scan_in = stimulus[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clk);
      #2;
      for (chain = 0; chain < {count}; chain = chain + 1) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (wrong < 10)
              $display("wrong bit: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);
            wrong = wrong + 1;
          end
        end
      end
      if (cycle + 1 < {cycles})
        scan_in = stimulus[cycle + 1];
    end
    if (wrong == 0)
      $display("SCAN PASS %0d chains, lengths {length_list}, %0d bits checked", {count}, checked);
    else
      $display("SCAN FAIL %0d of %0d bits wrong", wrong, checked);
    $finish;
  end
endmodule
""")

    models = make_models(work)
    binary = os.path.join(work, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, *sources, models], check=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or not lines or not lines[-1].startswith("SCAN PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
