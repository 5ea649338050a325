#!/usr/bin/env python3
"""Four-state reset simulation of the partition's netlist: no control output is unknown after reset.

usage: reset_sim.py --simulator CMD --netlist NETLIST [--out DIR] [--reset-cycles 3] [--cycles 400]
                    [--drop-reset PORT]

--drop-reset igo_valid damages a copy of the netlist, which must then fail:
the flop that drives the port takes its own output as data, so it keeps the
unknown value that it starts with instead of being reset.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

CONTROL_OUTPUTS = [
    "igo_valid", "igo_soc", "ego_valid", "ego_soc", "skc_ce", "skc_we", "src_ce", "src_we", "bwt_wen", "bwt_ren",
    "rga_rx_ack", "rga_tx_ack", "rga_rx_ready", "rga_tx_ready", "pme_req", "pme_backlog",
]

# the two port clocks run apart, as they do in the switch
CLOCKS = {"rx_clk": ("rx_rst_n", 1.0), "tx_clk": ("tx_rst_n", 1.07)}

# single-bit inputs that qualify others; every other data input stays unknown
CONTROL_INPUT_SUFFIXES = ("valid", "soc", "req", "ack", "ready")


def drop_reset(design, port, folder):
    flop = design.driving_flop(design.port_bit(port))
    if flop is None:
        raise ValueError(f"no flop drives {port}")
    pins = design.cells[flop][1]
    path = os.path.join(folder, "damaged.v")
    with open(path, "w") as out:
        out.write(design.edited([(flop, "D", pins["QN"])]))
    return path, f"{flop}, which drives {port}, takes its own output as data"


def testbench(design, outputs, reset_cycles, cycles, folder):
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;", ""]
    for clock, (reset, period) in CLOCKS.items():
        lines += [f"  reg {clock} = 1'b0;", f"  reg {reset} = 1'b0;",
                  f"  always #{period / 2} {clock} = ~{clock};"]
    for name in outputs:
        direction, width, high, low = design.ports[name]
        lines += [f"  wire [{width - 1}:0] {name};", f"  real {name}_unknown = -1.0;"]
    lines += ["  reg checking = 1'b0;", "  integer unknown_at_start = 0;", ""]

    pins = []
    for name, (direction, width, high, low) in design.ports.items():
        if direction == "output":
            pins.append(f"    .{name}({name if name in outputs else ''})")
        elif name in CLOCKS or name in [reset for reset, period in CLOCKS.values()]:
            pins.append(f"    .{name}({name})")
        elif name in ("test_mode", "scan_en", "scan_in") or (width == 1 and name.endswith(CONTROL_INPUT_SUFFIXES)):
            pins.append(f"    .{name}({width}'d0)")
        else:
            pins.append(f"    .{name}({{{width}{{1'bx}}}})")
    lines += [f"  {design.module} dut (", ",\n".join(pins), "  );", ""]

    # every control output, at every falling edge of either clock once both resets are released
    for clock in CLOCKS:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name in outputs:
            lines.append(f"      if ($isunknown({name}) && {name}_unknown < 0.0) {name}_unknown = $realtime;")
        lines += ["    end", "  end", ""]

    # resets held for the interface's minimum, released on a falling edge
    lines.append("  initial begin")
    lines.append("    #0.25;")
    for name in outputs:
        lines.append(f"    if ($isunknown({name})) unknown_at_start = unknown_at_start + 1;")
    lines.append('    $display("reset_sim start %0d", unknown_at_start);')
    for clock, (reset, period) in CLOCKS.items():
        lines.append(f"    fork begin repeat ({reset_cycles}) @(posedge {clock}); @(negedge {clock}); {reset} = 1'b1; end join_none")
    lines += [f"    wait (rx_rst_n && tx_rst_n);", "    checking = 1'b1;",
              f'    $display("reset_sim released %0.3f", $realtime);',
              f"    repeat ({cycles}) @(posedge rx_clk);"]
    for name in outputs:
        lines.append(f'    $display("reset_sim {name} %0.3f", {name}_unknown);')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    path = os.path.join(folder, "reset_sim_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/checks/reset")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--drop-reset")
    args = parser.parse_args()

    label = "reset"
    if not os.path.exists(args.netlist):
        print(f"FAIL {label}: not run: no {args.netlist}")
        return 1
    if not args.simulator:
        print(f"FAIL {label}: not run: no simulator command (--simulator or NETLIST_SIM)")
        return 1
    nl.fresh_folder(args.out)

    design = nl.Netlist(args.netlist)
    label = f"reset {design.module}"
    missing = [name for name in CONTROL_OUTPUTS if name not in design.ports]
    if missing:
        print(f"FAIL {label}: not run: no port {', '.join(missing)}")
        return 1

    files = [args.netlist]
    if args.drop_reset:
        path, note = drop_reset(design, args.drop_reset, args.out)
        files = [path]
        print(f"damaged copy: {note}")
    files += nl.cell_models(os.path.join(args.out, "cells"))
    files.append(testbench(design, CONTROL_OUTPUTS, args.reset_cycles, args.cycles, os.path.abspath(args.out)))

    status, output = nl.simulate(args.simulator, "reset_sim_tb", files, args.out, "simulation")
    released = None
    at_start = None
    unknown = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "reset_sim":
            if fields[1] == "released":
                released = float(fields[2])
            elif fields[1] == "start":
                at_start = int(fields[2])
            else:
                unknown[fields[1]] = float(fields[2])
    if status != 0 or released is None or len(unknown) != len(CONTROL_OUTPUTS):
        print(output[-3000:])
        print(f"FAIL {label}: not run: the simulation ended with {status} and reported {len(unknown)} outputs")
        return 1

    # a bench that starts from known values proves nothing
    if not at_start:
        print(f"FAIL {label}: not run: no control output was unknown before the first clock edge, so the simulation is not in four states")
        return 1

    late = {name: time for name, time in unknown.items() if time >= 0}
    for name in CONTROL_OUTPUTS:
        if name in late:
            print(f"FAIL  {name}: unknown at {late[name]:.3f} ns, {late[name] - released:.3f} ns after release")
        else:
            print(f"pass  {name}: known")
    window = f"{args.cycles} rx cycles after a reset of {args.reset_cycles} cycles"
    if late:
        print(f"FAIL {label}: {len(late)} of {len(CONTROL_OUTPUTS)} control outputs unknown in the {window} ({', '.join(sorted(late))})")
        return 1
    print(f"PASS {label}: {len(CONTROL_OUTPUTS)} control outputs known through the {window} ({at_start} unknown before it)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
