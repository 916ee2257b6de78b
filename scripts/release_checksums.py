#!/usr/bin/env python3
"""Writes or checks the sha256 of a release's netlist and layouts."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose first twelve words are a modification and an access date
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """Digest of a GDS stream with its dates set to zero, and the number of dated records."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    dated = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
            if any(record[4:]):
                dated += 1
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), dated


def digest_of(path):
    if path.endswith(".gds"):
        value, dated = gds_digest(path)
        return value, "gds-undated" if dated else "gds"
    return file_digest(path), "bytes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="checksum file")
    parser.add_argument("--write", nargs="*", metavar="FILE", help="files to record")
    parser.add_argument("--check", action="store_true", help="compare the recorded files")
    parser.add_argument("--root", default=".", help="folder the recorded paths are relative to")
    args = parser.parse_args()
    root = Path(args.root)

    if args.write is not None:
        if not args.write:
            sys.exit("release_checksums: nothing to record")
        lines = [f"# written by scripts/release_checksums.py --write; a GDS is digested with its dates set to zero"]
        for name in args.write:
            value, kind = digest_of(str(root / name))
            lines.append(f"{value}  {kind}  {name}")
            print(f"{kind:12s} {value}  {name}")
        Path(args.record).write_text("\n".join(lines) + "\n")
        return

    if not args.check:
        sys.exit("release_checksums: give --write or --check")
    entries = []
    for number, line in enumerate(Path(args.record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64:
            sys.exit(f"release_checksums: {args.record}:{number}: unreadable line")
        entries.append(fields)
    if not entries:
        sys.exit(f"release_checksums: {args.record} records no file")
    failed = 0
    for value, kind, name in entries:
        path = root / name
        if not path.is_file():
            print(f"FAIL missing   {name}")
            failed += 1
            continue
        found, found_kind = digest_of(str(path))
        if kind.startswith("gds") != found_kind.startswith("gds"):
            print(f"FAIL kind      {name}: recorded as {kind}, read as {found_kind}")
            failed += 1
        elif found != value:
            print(f"FAIL changed   {name}: {found}")
            failed += 1
        else:
            print(f"pass {kind:12s} {name}")
    print(f"release checksums: {len(entries) - failed} of {len(entries)} files match {args.record}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
