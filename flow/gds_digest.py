#!/usr/bin/env python3
"""SHA-256 of built files, a GDS stream with the dates of its library and structure headers
(BGNLIB, BGNSTR) set to zero, so that two streams of one layout written at different times
compare equal. With --check, the files named in a list of digests must match it."""

import argparse
import hashlib
import os
import sys

DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length = int.from_bytes(head[:2], "big")
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")
            if head[2] in DATED_RECORDS:
                body = bytes(len(body))
            sha.update(head + body)
            records += 1
            if head[2] == 0x04:
                break
    if records == 0:
        raise ValueError(f"{path}: no record")
    return sha.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="files under --root")
    parser.add_argument("--root", default="build")
    parser.add_argument("--check", help="list of digests and paths under --root")
    args = parser.parse_args()

    if not args.check:
        for name in args.files:
            print(f"{digest(os.path.join(args.root, name))}  {name}")
        return 0

    misses = []
    count = 0
    with open(args.check) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            expected, name = line.split()
            count += 1
            try:
                found = digest(os.path.join(args.root, name))
            except (OSError, ValueError) as error:
                misses.append(f"{name}: {error}")
                continue
            if found != expected:
                misses.append(f"{name}: {found[:16]} against {expected[:16]}")
    if count == 0:
        misses.append(f"{args.check} lists no file")
    for miss in misses:
        print(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"DIGESTS {verdict}: {count} files of {args.root} against {args.check}, {len(misses)} differ")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
