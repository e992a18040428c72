#!/usr/bin/env python3
"""Digests of released build files, to hold a released grade unchanged.

A DEF is digested from its DIEAREA line on, so that its header (version,
dividers, design name and units) may differ; any other file is digested
whole. The digest file holds one row a file, '<sha256>  <name>'.

    def_digest.py write --digest FILE --release TEXT --file NAME=PATH ...
    def_digest.py check --digest FILE --file NAME=PATH ...

check exits 1 where a digest differs or is missing, or where a DEF has no
DIEAREA line.
"""

import argparse
import hashlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    in_body = not path.endswith(".def")
    with open(path, "rb") as handle:
        for line in handle:
            if not in_body and line.startswith(b"DIEAREA"):
                in_body = True
            if in_body:
                digest.update(line)
    if not in_body:
        raise ValueError(f"{path} has no DIEAREA line")
    return digest.hexdigest()


def read_digests(path):
    digests = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and not line.startswith("#") and len(fields[0]) == 64:
                digests[fields[1]] = fields[0]
    if not digests:
        raise ValueError(f"{path} holds no digest")
    return digests


def named_files(pairs):
    files = []
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not path:
            raise ValueError(f"--file {pair} is not NAME=PATH")
        files.append((name, path))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--digest", required=True)
    parser.add_argument("--file", action="append", required=True, help="NAME=PATH")
    parser.add_argument("--release", default="")
    args = parser.parse_args()

    try:
        files = named_files(args.file)
        built = {name: file_digest(path) for name, path in files}
        if args.action == "write":
            with open(args.digest, "w") as handle:
                handle.write(f"# Written by scripts/def_digest.py: SHA-256 of the build files of {args.release},\n")
                handle.write("# a DEF from its DIEAREA line on\n")
                for name, _ in files:
                    handle.write(f"{built[name]}  {name}\n")
            print(f"wrote {args.digest}")
            return 0
        released = read_digests(args.digest)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = 0
    for name, path in files:
        if name not in released:
            print(f"FAIL: {args.digest} has no digest of {name}")
            failures += 1
        elif built[name] != released[name]:
            print(f"FAIL: {path} differs from the released {name} ({built[name][:12]} against {released[name][:12]})")
            failures += 1
        else:
            print(f"pass: {path} equals the released {name} ({built[name][:12]})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
