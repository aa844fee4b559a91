#!/usr/bin/env python3
"""Compare layouts with a release's digests: MD5 of each DEF, SHA-256 of each GDS with its write times at zero.

usage: compare_digests.py REFERENCE LABEL=PATH...
"""
import hashlib
import sys

from gds_digest import digest as gds_digest


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare_digests.py REFERENCE LABEL=PATH...")
    reference = {}
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"compare_digests: {sys.argv[1]}:{number}: expected a label and a digest")
            reference[fields[0]] = fields[1]
    failed = False
    for argument in sys.argv[2:]:
        label, separator, path = argument.partition("=")
        if not separator or label not in reference:
            sys.exit(f"compare_digests: {label} is not in {sys.argv[1]}")
        if path.endswith(".def"):
            with open(path, "rb") as stream:
                value = hashlib.md5(stream.read()).hexdigest()
        elif path.endswith(".gds"):
            value = gds_digest(path)
        else:
            sys.exit(f"compare_digests: {path} is neither DEF nor GDS")
        same = value == reference.pop(label)
        failed |= not same
        print(f"{label:10} {'same' if same else 'differs'}  {value}  {path}")
    if reference:
        sys.exit(f"compare_digests: not compared: {' '.join(sorted(reference))}")
    print("LAYOUTS " + ("DIFFER" if failed else "EQUAL"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
