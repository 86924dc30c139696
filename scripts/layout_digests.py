#!/usr/bin/env python3
"""Digests of final layouts, and their comparison with the recorded ones.

A GDS is hashed with the times in its library and structure headers set to
zero, since a step that rewrites the stream stamps the time of its run; every
other byte counts. A DEF is hashed as it is.
"""

import argparse
import hashlib
import os
import struct
import sys

TIMED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in TIMED_RECORDS:
            digest.update(data[offset:offset + 4] + bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="recorded digests, one 'digest  path' a line")
    parser.add_argument("paths", nargs="*", help="layouts to hash when no --check is given")
    arguments = parser.parse_args()

    if not arguments.check:
        for path in arguments.paths:
            print(f"{file_digest(path)}  {path}")
        return 0

    failed = 0
    lines = [line.split() for line in open(arguments.check) if line.strip()]
    if not lines:
        print(f"layout digests: FAIL, {arguments.check} holds no digest")
        return 1
    for words in lines:
        if len(words) != 2:
            print(f"layout digests: FAIL, unreadable line {' '.join(words)}")
            failed += 1
            continue
        recorded, path = words
        if not os.path.isfile(path):
            print(f"{path}: FAILED, missing")
            failed += 1
            continue
        try:
            same = file_digest(path) == recorded
        except ValueError as error:
            print(f"{path}: FAILED, {error}")
            failed += 1
            continue
        print(f"{path}: {'OK' if same else 'FAILED'}")
        failed += not same
    print(f"layout digests: {len(lines) - failed} of {len(lines)} equal, " + ("PASS" if not failed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
