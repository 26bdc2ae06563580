#!/usr/bin/env python3
"""Compare an ECO layout with the release layout: cells, nets, wiring and scan chains."""

import argparse
import fnmatch
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def statements(lines):
    """DEF statements of a section, each from its dash to its semicolon."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not current and not stripped.startswith("-"):
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current[:1]), current
            current = []
    if current:
        sys.exit("error: a DEF statement has no end")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                expected = int(words[1])
                body = []
                continue
            if section and words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS":
                    for head, lines in statements(body):
                        found = COMPONENT.match(" ".join(lines))
                        if not found:
                            sys.exit(f"error: {path}: unparsed component: {head[:100]}")
                        name, master, status, x, y, orient = found.groups()
                        cells[name] = (master, int(x), int(y), orient, status)
                    if len(cells) != expected:
                        sys.exit(f"error: {path}: {len(cells)} components for {expected}")
                else:
                    for head, lines in statements(body):
                        name = head.split()[1]
                        text = " ".join(lines)
                        wiring = text.split(" + ROUTED ", 1)[1] if " + ROUTED " in text else ""
                        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ", 1)[0]))
                        segments = sorted(part.strip(" ;") for part in re.split(r"\bNEW\b", wiring) if part.strip(" ;"))
                        nets[name] = (pins, hashlib.sha1("\n".join(segments).encode()).hexdigest() if segments else "")
                    if len(nets) != expected:
                        sys.exit(f"error: {path}: {len(nets)} nets for {expected}")
                section = None
                continue
            if section:
                body.append(line)
    if not cells or not nets:
        sys.exit(f"error: {path} has no components or no nets")
    return cells, nets


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append((int(words[1]), words[2], int(words[3]), []))
            else:
                chains[-1][3].append(words[0])
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--release-chains", required=True)
    parser.add_argument("--eco-chains", required=True)
    parser.add_argument("--fill", action="append", default=[], help="masters of fill cells, left out of the counts")
    parser.add_argument("--list", type=int, default=10, help="names listed for each kind")
    parser.add_argument("--removed", help="file that receives the names of the removed cells")
    args = parser.parse_args()

    release_cells, release_nets = read_def(args.release)
    eco_cells, eco_nets = read_def(args.eco)

    def counted(cells):
        return {name: cell for name, cell in cells.items()
                if not any(fnmatch.fnmatch(cell[0], pattern) for pattern in args.fill)}

    before = counted(release_cells)
    after = counted(eco_cells)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = sorted(set(before) & set(after))
    resized = [name for name in common if before[name][0] != after[name][0]]
    moved = [name for name in common if before[name][1:4] != after[name][1:4]]
    fill_before = len(release_cells) - len(before)
    fill_after = len(eco_cells) - len(after)

    new_nets = sorted(set(eco_nets) - set(release_nets))
    gone_nets = sorted(set(release_nets) - set(eco_nets))
    shared = set(eco_nets) & set(release_nets)
    repinned = sorted(name for name in shared if eco_nets[name][0] != release_nets[name][0])
    rerouted = sorted(name for name in shared if eco_nets[name][1] != release_nets[name][1])

    if args.removed:
        with open(args.removed, "w") as handle:
            handle.writelines(f"{name}\n" for name in removed)

    print("ECO COMPARISON")
    print(f"release {args.release}: {len(before)} cells and {fill_before} fill cells, {len(release_nets)} nets")
    print(f"ECO     {args.eco}: {len(after)} cells and {fill_after} fill cells, {len(eco_nets)} nets")
    for title, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                         ("cells moved", moved), ("nets added", new_nets), ("nets removed", gone_nets),
                         ("nets with other pins", repinned), ("nets routed again", rerouted)):
        shown = ", ".join(names[:args.list]) + (", ..." if len(names) > args.list else "")
        print(f"{title:22s} {len(names):7d}  {shown}")
    for name in resized[:args.list]:
        print(f"  resized {name}: {before[name][0]} to {after[name][0]}")
    for name in moved[:args.list]:
        print(f"  moved {name}: ({before[name][1]}, {before[name][2]}) {before[name][3]} to "
              f"({after[name][1]}, {after[name][2]}) {after[name][3]}")
    masters = {}
    for name in added:
        masters[after[name][0]] = masters.get(after[name][0], 0) + 1
    print("added by master: " + ", ".join(f"{master} {count}" for master, count in
                                        sorted(masters.items(), key=lambda item: -item[1])[:12]))

    print("SCAN CHAINS")
    release_chains = read_chains(args.release_chains)
    eco_chains = read_chains(args.eco_chains)
    if len(release_chains) != len(eco_chains):
        sys.exit("error: the two layouts have different chain counts")
    for old, new in zip(release_chains, eco_chains):
        inserted = [name for name in new[3] if name not in set(old[3])]
        dropped = [name for name in old[3] if name not in set(new[3])]
        print(f"chain {new[0]} {new[1]}: {old[2]} to {new[2]} registers, {len(inserted)} added, {len(dropped)} removed")
    for domain in sorted({chain[1] for chain in eco_chains}):
        lengths = [chain[2] for chain in eco_chains if chain[1] == domain]
        print(f"domain {domain}: chains from {min(lengths)} to {max(lengths)} registers")


if __name__ == "__main__":
    main()
