#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# GDS records whose data holds the modification and access dates
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
END_OF_LIBRARY = 0x0400


def gds_digest(path):
    """MD5 of a GDS stream with every date set to zero, since the writer stamps the time of writing."""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    while offset < len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at offset {offset} is not a GDS record")
        if record in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == END_OF_LIBRARY:
            break
    return hashlib.md5(data).hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.md5(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare built layouts with committed checksums; GDS dates are left out.")
    parser.add_argument("--check", metavar="LIST", help="lines of 'md5  path', # for comments")
    parser.add_argument("files", nargs="*", help="files whose checksums are printed in the list's form")
    args = parser.parse_args()

    for path in args.files:
        print(f"{digest(path)}  {path}")
    if not args.check:
        return 0

    failed = 0
    entries = 0
    with open(args.check) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            expected, path = line.split(None, 1)
            entries += 1
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print(f"CHECK release_sum {path} unreadable FAIL ({error})")
                failed += 1
                continue
            verdict = "PASS" if found == expected else "FAIL"
            failed += verdict == "FAIL"
            print(f"CHECK release_sum {path} {found} {expected} {verdict}")
    if entries == 0:
        print(f"CHECK release_sum {args.check} no entries FAIL")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
