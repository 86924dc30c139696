#!/usr/bin/env python3
"""Compare the outline, pins and pin shapes of two abstracts of one level.

The antenna figures of the pins follow the wiring inside the level and are
left out; every other line of the macro must match.
"""
import argparse
import re
import sys


def macro_lines(path):
    lines = []
    inside = False
    for line in open(path):
        text = line.strip()
        if text.startswith("MACRO "):
            inside = True
        if inside and text and not text.startswith("ANTENNA"):
            lines.append(re.sub(r"\s+", " ", text))
        if inside and text.startswith("END ") and text.split()[1:] == lines[0].split()[1:2]:
            break
    return lines


def summary(lines):
    pins = [line.split()[1] for line in lines if line.startswith("PIN ")]
    size = next((line for line in lines if line.startswith("SIZE ")), "no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = macro_lines(args.reference)
    candidate = macro_lines(args.candidate)
    if not reference or not candidate:
        print("compare_abstracts: FAIL, a file holds no macro")
        return 1
    size, pins = summary(candidate)
    differences = [(number, old, new) for number, (old, new) in enumerate(zip(reference, candidate), 1) if old != new]
    if len(reference) != len(candidate):
        differences.append((min(len(reference), len(candidate)), f"{len(reference)} lines", f"{len(candidate)} lines"))
    for number, old, new in differences[:10]:
        print(f"  line {number}: {old!r} became {new!r}")
    verdict = "PASS" if not differences else "FAIL"
    print(f"compare_abstracts: {verdict}, {size.rstrip(' ;')}, {len(pins)} pins, "
          f"{len(differences)} differing lines besides antenna figures")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
