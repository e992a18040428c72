#!/usr/bin/env python3
"""Digest of a DEF without its header, to hold a released layout unchanged.

The header is every line before DIEAREA (version, dividers, bus characters,
design name and units); the digest is SHA-256 over the rest of the file.

    def_digest.py write --def final.def --digest FILE --release NAME
    def_digest.py check --def final.def --digest FILE

check exits 1 where the digests differ, where the DEF has no DIEAREA line,
or where the digest file holds no digest.
"""

import argparse
import hashlib
import sys


def body_digest(path):
    digest = hashlib.sha256()
    in_body = False
    with open(path, "rb") as handle:
        for line in handle:
            if not in_body and line.startswith(b"DIEAREA"):
                in_body = True
            if in_body:
                digest.update(line)
    if not in_body:
        raise ValueError(f"{path} has no DIEAREA line")
    return digest.hexdigest()


def read_digest(path):
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                if len(fields[0]) == 64:
                    return fields[0]
    raise ValueError(f"{path} holds no digest")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--digest", required=True)
    parser.add_argument("--release", default="")
    args = parser.parse_args()

    try:
        built = body_digest(args.def_file)
        if args.action == "write":
            with open(args.digest, "w") as handle:
                handle.write("# Written by scripts/def_digest.py: SHA-256 of the final DEF of "
                             f"{args.release} from its DIEAREA line on\n")
                handle.write(f"{built}  final.def\n")
            print(f"wrote {args.digest}")
            return 0
        released = read_digest(args.digest)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if built != released:
        print(f"FAIL: {args.def_file} differs from the released layout ({built[:12]} against {released[:12]})")
        return 1
    print(f"pass: {args.def_file} equals the released layout apart from the header ({built[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
