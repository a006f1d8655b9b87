#!/usr/bin/env python3
"""Compare two builds' results file by file."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records that carry the time of writing
TIME_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    """Hash a GDS stream with the dates of its library and cells set to zero."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            break
        record = data[at:at + length]
        if kind in TIME_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
    digest.update(data[at:])
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        built, reference = args.built / name, args.reference / name
        if not built.is_file() or not reference.is_file():
            print(f"compare_builds: MISSING {name}")
            failed += 1
            continue
        same = file_digest(built) == file_digest(reference)
        raw = built.read_bytes() == reference.read_bytes()
        note = "byte for byte" if raw else "equal but for the GDS dates" if same else "differ"
        print(f"compare_builds: {'SAME' if same else 'DIFF'} {name} ({note})")
        failed += not same
    print(f"compare_builds: {len(args.files) - failed} of {len(args.files)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
