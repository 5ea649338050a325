#!/usr/bin/env python3
"""Backward-table read capture: every flop that samples bwt_rdata feeds only flops.

A capture flop can go metastable when a read meets a write of the other clock,
so its output must settle for a cycle in a second flop before any logic
compares or selects it. Inverters and buffers between the two are allowed.
Usage: check_bwt_capture.py NETLIST [PORT]
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_repeater(cell):
    return cell.startswith(("INV", "BUF", "HB"))


def main():
    if len(sys.argv) < 2:
        print("usage: check_bwt_capture.py NETLIST [PORT]")
        return 2
    netlist = sys.argv[1]
    port = sys.argv[2] if len(sys.argv) > 2 else "bwt_rdata"
    text = open(netlist).read()
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    capture = [name for name, (cell, pins) in cells.items()
               if is_flop(cell) and re.fullmatch(re.escape(port) + r"\[\d+\]", pins.get("D", ""))]
    if not capture:
        print(f"FAIL no flop samples {port} in {netlist}")
        return 1

    faults = []
    for name in capture:
        cell, pins = cells[name]
        outputs = [(pins[p], name) for p in ("Q", "QN") if p in pins]
        seen = set()
        while outputs:
            net, driver = outputs.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load == driver:
                    continue
                load_cell, load_pins = cells[load]
                if is_flop(load_cell) and pin in ("D", "SI"):
                    continue
                if is_repeater(load_cell) and pin == "A":
                    outputs.append((load_pins.get("Y", ""), load))
                    continue
                faults.append(f"{name} reaches {load_cell} {load}/{pin}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(capture)} capture flops of {port}, {len(faults)} reach logic other than a flop")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
