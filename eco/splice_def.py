#!/usr/bin/env python3
"""Puts the changed nets' wiring from the ECO's routing session into the
patched DEF, and leaves every other line of it as it is.

Usage: splice_def.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def
"""
import sys


def net_entries(path, names):
    """The NETS entries of the named nets, each as its lines"""
    entries, current, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                current = name if name in names else None
                if current:
                    entries[current] = []
            if current:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched, routed, changed_path, out_path = sys.argv[1:]
    names = {line.strip() for line in open(changed_path) if line.strip()}
    new = net_entries(routed, names)
    missing = names - set(new)
    if missing:
        sys.exit(f"splice: the routed DEF lacks {sorted(missing)}")
    # A net left with its driver alone (an output that lost its only load)
    # has nothing to route
    unrouted = [name for name, lines in new.items()
                if not any("ROUTED" in line for line in lines) and "".join(lines).count("( ") > 1]
    if unrouted:
        sys.exit(f"splice: no wiring for {sorted(unrouted)}")
    replaced, inside, skipping = set(), False, False
    with open(patched) as handle, open(out_path, "w") as out:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.startswith("    - ") and line.split()[1] in names:
                name = line.split()[1]
                out.writelines(new[name])
                replaced.add(name)
                skipping = not line.rstrip().endswith(";")
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if replaced != names:
        sys.exit(f"splice: the patched DEF lacks {sorted(names - replaced)}")
    print(f"splice: wiring of {len(replaced)} nets taken from {routed}")


if __name__ == "__main__":
    main()
