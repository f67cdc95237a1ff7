#!/usr/bin/env python3
"""Size and SHA-256 of each view that is too large to commit, for the
release record."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.views if not os.path.isfile(path)]
    if missing:
        sys.exit(f"manifest: missing {' '.join(missing)}")
    print(f"{'view':32} {'bytes':>12}  sha256")
    for path in sorted(args.views):
        print(f"{os.path.basename(path):32} {os.path.getsize(path):>12}  {digest(path)}")


if __name__ == "__main__":
    main()
