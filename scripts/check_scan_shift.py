#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a final netlist in the simulator."""

import argparse
import collections
import os
import re
import shlex
import subprocess

from checklib import CheckError, exit_with, read_text, run_check

VT_SUFFIXES = ("R", "L", "SL")
PATTERN_CYCLES = 64


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains[int(words[0])].append((int(words[1]), words[2]))
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            raise CheckError(f"{path}: chain {chain} has gaps or repeats in its positions")
    return {chain: len(flops) for chain, flops in chains.items()}


def module_ports(netlist_paths, module):
    for path in netlist_paths:
        text = read_text(path)
        match = re.search(rf"^module {re.escape(module)}\s*\((.*?)^endmodule", text, re.M | re.S)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip().lstrip("\\").strip()] = (direction, width)
        return ports
    raise CheckError(f"no netlist defines module {module}")


def write_cells(cell_dir, path):
    """One file with the kit's RVT models and renamed LVT and SLVT copies.

    Flop outputs get 10 ps of delay in the copy. The clock tree is zero-delay in
    the models, so a flop behind more buffers than its neighbour must never see
    the neighbour's new value in the same time step."""
    sources = sorted(name for name in os.listdir(cell_dir)
                     if name.endswith(".v") and (name.startswith("asap7sc7p5t_") or name == "empty.v"))
    if not any("_SEQ_" in name for name in sources):
        raise CheckError(f"{cell_dir} has no sequential cell models")
    with open(path, "w") as output:
        for suffix in VT_SUFFIXES:
            for name in sources:
                text = read_text(os.path.join(cell_dir, name))
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
                if "_SEQ_" in name:
                    text = re.sub(r"^(\s*)(buf|not)(\s*)\((Q|QN),", r"\1\2 #0.01\3(\4,", text, flags=re.M)
                output.write(f"// {name}, {suffix}\n{text}\n")


def write_bench(path, module, ports, lengths, clocks):
    width = ports["scan_in"][1]
    cycles = max(lengths.values()) + PATTERN_CYCLES
    words = (width + 31) // 32
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    lines += [f"  reg [{width - 1}:0] scan_in = 0;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] sent [0:{cycles - 1}];",
              f"  integer length [0:{width - 1}];",
              f"  integer checked [0:{width - 1}];",
              f"  integer errors [0:{width - 1}];",
              "  integer cycle;",
              "  integer chain;",
              "  reg expected;",
              ""]
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif direction == "input":
            value = f"{{{port_width}{{1'b1}}}}" if name.endswith("rst_n") or name.endswith("presetn") else f"{port_width}'d0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines += [f"  {module} u_dut (", ",\n".join(connections), "  );", "", "  initial begin"]
    for chain in range(width):
        lines.append(f"    length[{chain}] = {lengths[chain]};")
    lines += [f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "      checked[chain] = 0;",
              "      errors[chain] = 0;",
              "    end",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = {" + ", ".join(["$random"] * words) + "};",
              "      sent[cycle] = scan_in;",
              "      #5;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    # Each SDFH passes QN to the next SI, so a bit arrives inverted once per flop.
    lines += [f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "        if (cycle + 1 >= length[chain]) begin",
              "          expected = sent[cycle + 1 - length[chain]][chain] ^ length[chain][0];",
              "          checked[chain] = checked[chain] + 1;",
              "          if (scan_out[chain] !== expected) begin",
              "            if (errors[chain] < 3)",
              "              $display(\"SCAN chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
              "            errors[chain] = errors[chain] + 1;",
              "          end",
              "        end",
              "      end",
              "    end",
              f"    for (chain = 0; chain < {width}; chain = chain + 1)",
              "      $display(\"SCAN RESULT chain %0d length %0d checked %0d errors %0d\", chain, length[chain], checked[chain], errors[chain]);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, the level's and its blocks'")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block-chains", action="append", default=[],
                        help="FIRST_PORT=FILE: a block's chains, reached from scan_in[FIRST_PORT] on")
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, all run at the shift period")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--name", default="scan_shift")
    args = parser.parse_args()

    def body():
        ports = module_ports(args.netlist, args.module)
        for port in ["scan_in", "scan_out", "scan_en"] + args.clock:
            if port not in ports:
                raise CheckError(f"module {args.module} has no port {port}")
        lengths = dict(read_chains(args.chains))
        for entry in args.block_chains:
            first, _, path = entry.partition("=")
            if not first.isdigit() or not path:
                raise CheckError(f"cannot read --block-chains {entry}")
            for chain, length in read_chains(path).items():
                port = int(first) + chain
                if port in lengths:
                    raise CheckError(f"scan_in[{port}] is given two chains")
                lengths[port] = length
        width = ports["scan_in"][1]
        missing = [port for port in range(width) if port not in lengths]
        if missing:
            raise CheckError(f"no chain is listed for scan_in{missing}")
        extra = [port for port in lengths if port >= width]
        if extra:
            raise CheckError(f"chains listed for ports beyond scan_in[{width - 1}]: {extra}")

        os.makedirs(args.work, exist_ok=True)
        cells = os.path.join(args.work, "cells.v")
        write_cells(args.cells, cells)
        bench = os.path.join(args.work, "scan_shift_tb.v")
        write_bench(bench, args.module, ports, lengths, args.clock)
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as output:
            for path in [cells] + args.model + args.netlist + [bench]:
                output.write(os.path.abspath(path) + "\n")
        command = shlex.split(args.sim) + ["-f", files, "--top", "scan_shift_tb"]
        log_path = os.path.join(args.work, "sim.log")
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        log = read_text(log_path)
        results = {}
        for chain, length, checked, errors in re.findall(
                r"SCAN RESULT chain (\d+) length (\d+) checked (\d+) errors (\d+)", log):
            results[int(chain)] = (int(length), int(checked), int(errors))
        if result.returncode != 0 or len(results) != width:
            tail = "\n".join(log.splitlines()[-15:])
            raise CheckError(f"the simulation exited {result.returncode} with {len(results)} of {width} "
                             f"chain results (log {log_path}):\n{tail}")
        failures = []
        for line in re.findall(r"^SCAN chain .*$", log, re.M):
            print(f"  {line}")
        for chain in range(width):
            length, checked, errors = results[chain]
            if checked < PATTERN_CYCLES or errors:
                failures.append(f"scan_in[{chain}] -> scan_out[{chain}], {length} flops: "
                                f"{errors} of {checked} shifted bits wrong")
        notes = [f"{args.module}: {width} chains, {sum(lengths.values())} flops, "
                 f"longest {max(lengths.values())}, {PATTERN_CYCLES} bits checked after each chain's length"]
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
