#!/usr/bin/env python3
"""Copies the wiring of a list of nets from one DEF into another.

usage: splice_nets.py TARGET.def SOURCE.def NETS.txt OUT.def

TARGET and SOURCE must hold the same nets with the same pins. Each net named in NETS.txt (one name a
line, as the database spells it) takes its whole NETS entry from SOURCE; every other line of TARGET
stays as it is. Exits 1 if a listed net is missing from either file, if its pins differ, or if a
listed net has no wiring in SOURCE.
"""
import re
import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Net name (escapes removed) -> (first line, last line + 1) of its entry."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"unparsed line {index + 1} in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found[match.group(1).replace("\\", "")] = (first, index)
    return found


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    target_path, source_path, list_path, out_path = sys.argv[1:]
    target = open(target_path).read().splitlines(keepends=True)
    source = open(source_path).read().splitlines(keepends=True)
    names = [line.strip() for line in open(list_path) if line.strip()]
    if not names:
        raise SystemExit("no nets listed")

    target_start, target_end = nets_section(target)
    source_start, source_end = nets_section(source)
    target_entries = entries(target, target_start, target_end)
    source_entries = entries(source, source_start, source_end)

    replacements = {}
    for name in names:
        key = name.replace("\\", "")
        if key not in target_entries or key not in source_entries:
            raise SystemExit(f"net {name} missing from {'the target' if key not in target_entries else 'the source'}")
        first, last = source_entries[key]
        text = "".join(source[first:last])
        old_first, old_last = target_entries[key]
        if pins(text) != pins("".join(target[old_first:old_last])):
            raise SystemExit(f"net {name} has other pins in the source")
        if "ROUTED" not in text:
            raise SystemExit(f"net {name} has no wiring in the source")
        replacements[old_first] = (old_last, source[first:last])

    out = []
    index = 0
    while index < len(target):
        if index in replacements:
            last, new_lines = replacements[index]
            out.extend(new_lines)
            index = last
        else:
            out.append(target[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"spliced the wiring of {len(replacements)} nets into {out_path}")


if __name__ == "__main__":
    main()
