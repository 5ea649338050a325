#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in the simulator with the kit's cell models.

usage: scan_shift.py --simulator CMD --netlist TOP.v [--netlist BLOCK.v] --chains TOP.chains
                     [--block-chains BLOCK.chains] [--out DIR]
                     [--cut CHAIN:POSITION] [--swap CHAIN:POSITION:POSITION]

--cut and --swap damage a copy of the first netlist, which must then fail:
--cut 1:1000 ties the scan input of the 1000th flop of chain 1 low, and
--swap 2:100:200 swaps the scan inputs of the 100th and 200th flops of chain 2.
With --block-chains, the first netlist is the top and the second that of the
partition, and chain k of the partition at port p is the top's chain 4p+k.
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

PERIOD_NS = 10
MARGIN = 200
TAIL = 128


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3:
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def scan_port(design, kind, number):
    """The net of a chain's scan port: scan_in_33 at the top, scan_in[2] in the partition."""
    if f"{kind}_{number}" in design.ports:
        return f"{kind}_{number}"
    if kind in design.ports:
        return design.port_bit(kind, number)
    raise ValueError(f"{design.module} has no port for {kind} of chain {number}")


def damage(design, args, folder):
    """A copy of the netlist with one chain link cut or two flops swapped."""
    if args.cut:
        chain, position = (int(value) for value in args.cut.split(":"))
        flop = design.trace_chain(scan_port(design, "scan_in", chain))[position - 1]
        text = design.edited([(flop, "SI", "1'b0")])
        note = f"the scan input of {flop}, flop {position} of chain {chain}, tied low"
    else:
        chain, first, second = (int(value) for value in args.swap.split(":"))
        flops = design.trace_chain(scan_port(design, "scan_in", chain))
        one = flops[first - 1]
        other = flops[second - 1]
        text = design.edited([(one, "SI", design.cells[other][1]["SI"]), (other, "SI", design.cells[one][1]["SI"])])
        note = f"flops {first} and {second} of chain {chain} swapped ({one}, {other})"
    path = os.path.join(folder, "damaged.v")
    with open(path, "w") as out:
        out.write(text)
    return path, note


def testbench(design, chains, cycles, folder):
    """A bench that drives every chain from a stimulus file and prints the scan outputs each cycle."""
    numbers = sorted(chains)
    count = len(numbers)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  reg clock = 1'b0;",
             f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];", f"  reg [{count - 1}:0] scan_in_bits = 0;",
             f"  wire [{count - 1}:0] scan_out_bits;", "  integer cycle;", ""]
    connections = {}
    for index, number in enumerate(numbers):
        connections.setdefault("scan_in", {})[number] = f"scan_in_bits[{index}]"
        connections.setdefault("scan_out", {})[number] = f"scan_out_bits[{index}]"

    # shift mode: every clock on the scan clock, resets inactive
    has_scan_clock = "scan_clk" in design.ports
    pins = []
    for name, (direction, width, high, low) in design.ports.items():
        if name.startswith(("scan_in", "scan_out")):
            continue
        if direction == "input":
            if name == "scan_clk" or (not has_scan_clock and name.endswith("clk")):
                value = "clock"
            elif name in ("test_mode", "scan_en") or "rst_n" in name:
                value = "1'b1"
            else:
                value = f"{width}'d0"
            pins.append(f"    .{name}({value})")
    for kind in ("scan_in", "scan_out"):
        if kind in design.ports:
            direction, width, high, low = design.ports[kind]
            bits = [connections[kind].get(bit, "") for bit in range(high, low - 1, -1)]
            pins.append(f"    .{kind}({{{', '.join(bits)}}})")
        else:
            for number, signal in connections[kind].items():
                pins.append(f"    .{kind}_{number}({signal})")
    lines.append(f"  {design.module} dut (")
    lines.append(",\n".join(pins))
    lines.append("  );")
    lines += ["", f"  always #{PERIOD_NS / 2} clock = ~clock;", "",
              "  initial begin",
              f'    $readmemb("{os.path.join(folder, "stimulus.mem")}", stimulus);',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              '      $display("scan %0d %b", cycle, scan_out_bits);',
              "      scan_in_bits = stimulus[cycle];",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return path


def measure(sent, seen, listed):
    """Length and polarity at which a chain's output repeats its input: (length, inverted, errors)."""
    cycles = len(seen)
    flipped = "".join("1" if bit == "0" else "0" for bit in sent)
    for length in [listed] + list(range(cycles - TAIL)):
        for inverted, source in ((False, sent), (True, flipped)):
            if seen[cycles - TAIL:] != source[cycles - TAIL - length:cycles - length]:
                continue
            errors = sum(1 for cycle in range(length, cycles) if seen[cycle] != source[cycle - length])
            return length, inverted, errors
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--cut")
    group.add_argument("--swap")
    args = parser.parse_args()

    label = "scan shift"
    missing = [path for path in args.netlist + [args.chains] + ([args.block_chains] if args.block_chains else [])
               if not os.path.exists(path)]
    if missing:
        print(f"FAIL {label}: not run: no {', '.join(missing)}")
        return 1
    if not args.simulator:
        print(f"FAIL {label}: not run: no simulator command (--simulator or NETLIST_SIM)")
        return 1
    nl.fresh_folder(args.out)

    design = nl.Netlist(args.netlist[0])
    label = f"scan shift {design.module}"
    chains = read_chains(args.chains)
    flops = design.count(nl.is_flop)
    scan_flops = design.count(nl.is_scan_flop)
    if args.block_chains:
        block = nl.Netlist(args.netlist[1])
        copies = len([name for name, (cell, pins) in design.cells.items() if cell == block.module])
        for number, (clock, length) in read_chains(args.block_chains).items():
            for port in range(copies):
                chains[4 * port + number] = (f"{clock} of port {port}", length)
        flops += copies * block.count(nl.is_flop)
        scan_flops += copies * block.count(nl.is_scan_flop)

    files = [args.netlist[0]]
    if args.cut or args.swap:
        path, note = damage(design, args, args.out)
        files = [path]
        print(f"damaged copy: {note}")
    files += args.netlist[1:]
    files += nl.cell_models(os.path.join(args.out, "cells"))
    macros = sorted({cell for cell, pins in design.cells.values() if cell.startswith("fake")})
    files += [os.path.join("tb", "models", f"{macro}.v") for macro in macros]

    # random bits, the same for every run with one seed
    cycles = max(length for clock, length in chains.values()) + MARGIN
    numbers = sorted(chains)
    generator = random.Random(args.seed)
    sent = {number: "".join(generator.choice("01") for _ in range(cycles)) for number in numbers}
    with open(os.path.join(args.out, "stimulus.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(sent[number][cycle] for number in reversed(numbers)) + "\n")
    files.append(testbench(design, chains, cycles, os.path.abspath(args.out)))

    status, output = nl.simulate(args.simulator, "scan_shift_tb", files, args.out, "simulation")
    seen = {number: [] for number in numbers}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "scan":
            bits = fields[2]
            for index, number in enumerate(reversed(numbers)):
                seen[number].append(bits[index].lower())
    if status != 0 or any(len(bits) != cycles for bits in seen.values()):
        print(output[-3000:])
        print(f"FAIL {label}: not run: the simulation ended with {status} after {len(seen[numbers[0]])} of {cycles} cycles")
        return 1

    faults = []
    total = 0
    for number in numbers:
        clock, listed = chains[number]
        length, inverted, errors = measure(sent[number], "".join(seen[number]), listed)
        if length is None:
            unknown = seen[number][-TAIL:].count("x") + seen[number][-TAIL:].count("z")
            detail = f"output never repeats the input ({unknown} of the last {TAIL} bits unknown)"
            faults.append(f"chain {number}")
        else:
            total += length
            expected_inversion = length % 2 == 1
            detail = f"{length} flops, {'inverting' if inverted else 'not inverting'}"
            if length != listed or errors or inverted != expected_inversion:
                faults.append(f"chain {number}")
                detail += f", {errors} bits wrong" if errors else ""
                if inverted != expected_inversion:
                    detail += f", polarity wrong for {length} flops"
        state = "pass" if f"chain {number}" not in faults else "FAIL"
        print(f"{state}  chain {number} ({clock}): listed {listed}, measured {detail}")

    if total != scan_flops or scan_flops != flops:
        faults.append(f"{total} flops shifted of {scan_flops} scan flops and {flops} flops")
    if faults:
        print(f"FAIL {label}: {', '.join(faults)} (listed {sum(length for clock, length in chains.values())} flops in {len(chains)} chains)")
        return 1
    print(f"PASS {label}: {len(chains)} chains, {total} flops, every chain as long as listed and every flop on one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
