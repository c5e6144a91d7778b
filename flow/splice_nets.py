#!/usr/bin/env python3
import argparse
import sys


def net_blocks(path):
    # the NETS section split into one block of lines per net, and the lines around it
    before, blocks, after = [], [], []
    section = before
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                before.append(line)
                section = blocks
                continue
            if line.startswith("END NETS"):
                section = after
            if section is blocks:
                if line.startswith("    - "):
                    blocks.append([line])
                elif not blocks:
                    raise SystemExit(f"{path}: a NETS line before the first net")
                else:
                    blocks[-1].append(line)
            else:
                section.append(line)
    if not blocks or not after:
        raise SystemExit(f"{path}: no NETS section")
    return before, blocks, after


def name_of(block):
    return block[0].split()[1].replace("\\", "")


def connections(block):
    text = "".join(block)
    return text.split("+ ROUTED")[0].split("+ USE")[0].split()


# a copy of a layout with the wires of all but the given nets taken out, for a picture
def strip_wires(touched_path, layout, output):
    touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}
    before, blocks, after = net_blocks(layout)
    with open(output, "w") as out:
        out.writelines(before)
        for block in blocks:
            if name_of(block) in touched:
                out.writelines(block)
            else:
                head = "".join(block).split("+ ROUTED")[0].rstrip()
                out.write(head + (" ;\n" if not head.endswith(";") else "\n"))
        out.writelines(after)
    print(f"picture layout: wires of {len(touched)} nets kept")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--only-wires-of":
        return strip_wires(*sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    arguments = parser.parse_args()

    touched = {line.strip().replace("\\", "") for line in open(arguments.touched) if line.strip()}
    before, patched, after = net_blocks(arguments.patched)
    _, routed, _ = net_blocks(arguments.routed)
    wires = {name_of(block): block for block in routed}

    spliced = 0
    for index, block in enumerate(patched):
        name = name_of(block)
        if name not in touched:
            continue
        if name not in wires:
            raise SystemExit(f"splice: the routed layout lacks net {name}")
        if connections(wires[name]) != connections(block):
            raise SystemExit(f"splice: net {name} connects differently in the routed layout")
        if "ROUTED" not in "".join(wires[name]) and connections(block).count("(") > 1:
            raise SystemExit(f"splice: net {name} has no wires in the routed layout")
        patched[index] = wires[name]
        spliced += 1
    if spliced != len(touched):
        missing = sorted(touched - {name_of(block) for block in patched})
        raise SystemExit(f"splice: {spliced} of {len(touched)} touched nets found, missing {missing[:5]}")

    with open(arguments.output, "w") as out:
        out.writelines(before)
        for block in patched:
            out.writelines(block)
        out.writelines(after)
    print(f"splice: wires of {spliced} nets taken from {arguments.routed}")


if __name__ == "__main__":
    sys.exit(main())
