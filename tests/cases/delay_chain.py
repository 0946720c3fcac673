#!/usr/bin/env python3
"""Puts a chain of delay cells in front of one pin of one instance in a structural netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the netlist writes it, without the escape")
    parser.add_argument("pin")
    parser.add_argument("--cells", type=int, default=8)
    parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # instance statement and the net on its pin
    name = re.escape(args.instance)
    statement = re.compile(r"^(\s*\w+\s+\\?" + name + r"\s+\()([^;]*)\);", re.M)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"delay chain: {len(matches)} instances named {args.instance}")
    match = matches[0]
    pin = re.compile(r"\.(" + re.escape(args.pin) + r")\(([^()]*)\)")
    connections = list(pin.finditer(match.group(2)))
    if len(connections) != 1 or not connections[0].group(2).strip():
        sys.exit(f"delay chain: {args.instance} has no net on pin {args.pin}")
    driver = connections[0].group(2).strip()

    prefix = "delay_chain"
    if re.search(r"\b" + prefix + r"_\d", text):
        sys.exit("delay chain: the netlist already holds one")
    wires = [f"{prefix}_{index}" for index in range(1, args.cells + 1)]
    rewired = pin.sub(f".{args.pin}({wires[-1]})", match.group(2))
    text = text[:match.start(2)] + rewired + text[match.end(2):]

    # chain, ahead of the last endmodule
    lines = [f" wire {wire};" for wire in wires]
    for index, wire in enumerate(wires):
        source = driver if index == 0 else wires[index - 1]
        lines.append(f" {args.cell} {prefix}_cell_{index + 1} (.A({source}), .Y({wire}));")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]

    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"{args.cells} cells of {args.cell} between {driver} and {args.instance}/{args.pin}")


if __name__ == "__main__":
    main()
