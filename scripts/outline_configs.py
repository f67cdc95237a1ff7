#!/usr/bin/env python3
"""The compact outline's sign-off configurations and design files.

Usage: outline_configs.py [--check]

Writes each compact file from its standard one: the same checks, faults and
settings, read from the compact outline's build folder (build/compact), its
views (views/compact) and its own limits and design files, with every make
command run at OUTLINE=compact. With --check it writes nothing and fails if a
committed compact file differs from what it would write.
"""
import re
import sys

PAIRS = [
    ("signoff/dscd_common.toml", "signoff/dscd_compact_common.toml"),
    ("signoff/dscd_shared.toml", "signoff/dscd_compact_shared.toml"),
    ("signoff/dscd.toml", "signoff/dscd_compact.toml"),
    ("signoff/dscd90.toml", "signoff/dscd90_compact.toml"),
    ("design.json", "design_compact.json"),
    ("design90.json", "design90_compact.json"),
]

RENAMES = [
    ("build/flow/", "build/compact/flow/"),
    ("build/views", "build/compact/views"),
    ('"views/dscd', '"views/compact/dscd'),
    ("signoff/dscd_common.toml", "signoff/dscd_compact_common.toml"),
    ("signoff/dscd_shared.toml", "signoff/dscd_compact_shared.toml"),
    ("signoff/dscd.limits.toml", "signoff/dscd_compact.limits.toml"),
    ("signoff/dscd90.limits.toml", "signoff/dscd90_compact.limits.toml"),
    ('"design.json"', '"design_compact.json"'),
    ('"design90.json"', '"design90_compact.json"'),
]


def compact(path, text):
    for old, new in RENAMES:
        text = text.replace(old, new)
    text = re.sub(r"\bmake ", "make OUTLINE=compact ", text)
    if path.endswith(".toml"):
        lines = text.split("\n")
        if not lines[0].startswith("# "):
            sys.exit(f"outline_configs: {path} does not begin with a comment line")
        lines[0] = f"{lines[0]}, compact outline"
        header = f"# Written by scripts/outline_configs.py from {path}: edit that file"
        text = "\n".join([lines[0], header] + lines[1:])
    return text


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check:
        print(__doc__)
        return 2
    stale = []
    for source, target in PAIRS:
        text = compact(source, open(source).read())
        if check:
            try:
                current = open(target).read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(target)
        else:
            open(target, "w").write(text)
    if check:
        for target in stale:
            print(f"{target} is not what scripts/outline_configs.py writes from its standard file")
        print(f"OUTLINE CONFIGS {'FAIL' if stale else 'PASS'}: {len(PAIRS) - len(stale)} of {len(PAIRS)} compact files current")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
