#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def parse_args():
    parser = argparse.ArgumentParser(
        description="copy a netlist with one AND2 that feeds a register turned into OR2")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", default="u_lane.hprod_centre_q",
                        help="part of the name of the register that the gate feeds")
    return parser.parse_args()


def main():
    args = parse_args()
    text = Path(args.netlist).read_text()

    # DRIVERS AND REGISTER INPUTS
    gates = {}
    registers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell.startswith("AND2x"):
            gates.setdefault(pins.get("Y"), (match, cell, name.strip()))
        elif "D" in pins and args.register in name:
            registers.setdefault(pins["D"], name.strip())

    # FIRST GATE IN FILE ORDER
    chosen = sorted((match.start(), net) for net, (match, _, _) in gates.items()
                    if net in registers)
    if not chosen:
        sys.exit(f"error: no AND2 drives a register named like {args.register}")
    match, cell, name = gates[chosen[0][1]]
    faulty = cell.replace("AND2x", "OR2x", 1)

    start = match.start(1)
    Path(args.out).write_text(text[:start] + faulty + text[start + len(cell):])
    print(f"{name}: {cell} -> {faulty}, feeds {registers[chosen[0][1]]}")


if __name__ == "__main__":
    main()
