#!/usr/bin/env python3
"""SHA-256 of layout and view files, in the form of sha256sum, with GDS
files read without their dates.

A GDS stream stamps the time of writing into each library and structure
header (BGNLIB, BGNSTR), so two writes of the same layout differ there and
nowhere else. Those date fields are hashed as zeros; every other byte of
the stream counts. Other files are hashed as they are.

    layout_digest.py [--dir D] FILE...       print the digests of the files, named from D
    layout_digest.py --check LIST [--dir D] [--cover FILE...]
                                             compare the files of LIST, in D; each
                                             file of --cover must be in LIST
"""

import argparse
import hashlib
import os
import struct
import sys

DATED_RECORDS = {0x01, 0x05}   # BGNLIB, BGNSTR: two dates of six 2-byte fields


def digest(path):
    data = open(path, "rb").read()
    if not path.endswith(".gds"):
        return hashlib.sha256(data).hexdigest()
    hasher = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"layout digest: {path} ends inside a record header")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"layout digest: {path} has a record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                sys.exit(f"layout digest: {path} has a dated record of length {length} at byte {position}")
            record = record[:4] + bytes(24)
        hasher.update(record)
        position += length
        if kind == 0x04:   # ENDLIB; what follows is padding
            break
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--check", help="a list written by this script")
    parser.add_argument("--dir", default=".", help="folder that the list's names are in")
    parser.add_argument("--cover", nargs="+", default=[], help="names that the list must hold")
    args = parser.parse_args()
    if not args.check:
        for name in args.files:
            print(f"{digest(os.path.join(args.dir, name))}  {name}")
        return
    if not os.path.isfile(args.check):
        sys.exit(f"layout digest: no {args.check}")
    failed = 0
    entries = [line.split() for line in open(args.check) if line.strip() and not line.startswith("#")]
    if not entries:
        sys.exit(f"layout digest: {args.check} lists no file")
    for entry in entries:
        if len(entry) != 2:
            sys.exit(f"layout digest: unreadable line in {args.check}: {' '.join(entry)}")
        expected, name = entry
        path = os.path.join(args.dir, name)
        if not os.path.exists(path):
            print(f"{name}: MISSING")
            failed += 1
        elif digest(path) != expected:
            print(f"{name}: DIFFERS")
            failed += 1
        else:
            print(f"{name}: OK")
    print(f"layout digest: {len(entries) - failed} of {len(entries)} files equal {args.check}")

    # A file left out of the list would go unchecked.
    listed = {name for _, name in entries}
    unlisted = [name for name in args.cover if name not in listed]
    for name in unlisted:
        print(f"{name}: NOT LISTED")
    if args.cover:
        print(f"layout digest: {len(args.cover) - len(unlisted)} of {len(args.cover)} files listed in {args.check}")
    sys.exit(1 if failed or unlisted else 0)


if __name__ == "__main__":
    main()
