#!/usr/bin/env python3
"""Name the spare flops of a metal-only ECO after the RTL registers that they hold.

The plan report of the ECO stage gives each flop's instance and the net it drives, a table gives the
register behind each net, and the synthesized netlist of the patched RTL gives that register's full
instance name. The copy of the layout's netlist that this writes differs from the layout's only in
those instance names. Any entry that can't be placed exactly once stops it.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="plan report of the ECO stage (cluster, instance, type, net, pins)")
    parser.add_argument("table", help="net of each flop and the register it holds")
    parser.add_argument("synthesized", help="netlist of the patched RTL")
    parser.add_argument("netlist", help="the layout's netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    table = {}
    for line in open(arguments.table):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] in table:
            sys.exit(f"{arguments.table}: bad or repeated line: {line.strip()}")
        table[words[0]] = words[1]

    flops = {}
    for line in open(arguments.plan):
        words = line.split()
        if len(words) >= 4 and words[2] == "DFF" and words[0].isdigit():
            if words[3] in flops:
                sys.exit(f"{arguments.plan}: two flops drive {words[3]}")
            flops[words[3]] = words[1]
    missing = sorted(set(table) - set(flops))
    unnamed = sorted(set(flops) - set(table))
    if missing or unnamed:
        sys.exit(f"flops of the plan and the table differ: no flop for {missing}, no register for {unnamed}")

    # the synthesized register's instance: its name up to the cell-type suffix is the RTL register
    instances = {}
    for match in re.finditer(r"^\s*\S+\s+\\(\S+)\s*\(", open(arguments.synthesized).read(), re.M):
        base = match.group(1).split("$", 1)[0]
        instances.setdefault(base, []).append(match.group(1))

    text = open(arguments.netlist).read()
    for net, register in sorted(table.items()):
        found = instances.get(register, [])
        if len(found) != 1:
            sys.exit(f"{register}: {len(found)} instances in {arguments.synthesized}, not 1")
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(flops[net])}(\s*\()", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}\\{found[0]} {m.group(2)}", text)
        if count != 1:
            sys.exit(f"{flops[net]}: {count} instances in {arguments.netlist}, not 1")
        print(f"{flops[net]} -> {found[0]}")
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
