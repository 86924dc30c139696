#!/usr/bin/env python3
"""Takes the routed entries of the changed nets into the edited layout's DEF."""

import argparse
import sys


def net_entries(path):
    """The NETS section's entries by name, and the file's lines."""
    lines = open(path).read().splitlines(keepends=True)
    entries = {}
    start = None
    name = None
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if line.lstrip().startswith("- "):
            start = index
            name = words[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return lines, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    edited_lines, edited = net_entries(args.edited)
    routed_lines, routed = net_entries(args.routed)
    missing = [name for name in changed if name not in edited or name not in routed]
    if missing:
        print(f"splice_nets: not in both layouts: {' '.join(missing)}")
        return 1
    unrouted = [name for name in changed
                if "ROUTED" not in "".join(routed_lines[slice(*routed[name])])
                and len(routed_lines[slice(*routed[name])]) > 0]
    replacements = {edited[name][0]: (edited[name][1], routed_lines[slice(*routed[name])]) for name in changed}
    out = []
    index = 0
    while index < len(edited_lines):
        if index in replacements:
            end, text = replacements[index]
            out.extend(text)
            index = end
        else:
            out.append(edited_lines[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice_nets: {len(changed)} nets taken from the route, {len(unrouted)} of them without wire"
          + (f" ({' '.join(unrouted)})" if unrouted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
