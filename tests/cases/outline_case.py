"""Writes a floorplan DEF with another L outline and, optionally, only a share of its standard-cell area.

The floorplan check must fail on the outline of an earlier release with a netlist that needs less area.
"""
import argparse
import re
import sys


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="floorplan DEF")
    parser.add_argument("output")
    parser.add_argument("--outline", nargs=4, type=float, required=True,
                        metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"), help="um")
    parser.add_argument("--keep", type=float, default=1.0, help="share of the standard-cell area kept")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    with open(args.source) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # OUTLINE
    width, height, notch_width, notch_height = (round(value * units) for value in args.outline)
    notch_x, notch_y = width - notch_width, height - notch_height
    die = (f"DIEAREA ( 0 0 ) ( 0 {height} ) ( {notch_x} {height} ) ( {notch_x} {notch_y} ) "
           f"( {width} {notch_y} ) ( {width} 0 ) ;")
    text, count = re.subn(r"^DIEAREA .*;$", die, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no DIEAREA in " + args.source)

    # CELLS
    # Every cell whose running share passes the kept share is dropped, spread evenly over the netlist. The nets
    # go too, since they would name dropped cells.
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not section:
        sys.exit("no COMPONENTS in " + args.source)
    entries = re.findall(r"^ *- .*?;\n", section.group(1), re.M | re.S)
    kept_entries = []
    kept_area = 0.0
    seen_area = 0.0
    for entry in entries:
        master = entry.split()[2]
        if master not in sizes:
            sys.exit("no LEF size for " + master)
        area = sizes[master][0] * sizes[master][1]
        if not master.startswith("sg13g2_"):
            kept_entries.append(entry)
            continue
        seen_area += area
        if kept_area + area <= args.keep * seen_area + 1e-9:
            kept_entries.append(entry)
            kept_area += area
    components = f"COMPONENTS {len(kept_entries)} ;\n" + "".join(kept_entries) + "END COMPONENTS\n"
    text = text[:section.start()] + components + text[section.end():]
    if args.keep < 1.0:
        text = re.sub(r"^NETS \d+ ;\n.*?^END NETS\n", "NETS 0 ;\nEND NETS\n", text, count=1, flags=re.M | re.S)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"outline case: die {args.outline[0]:.2f} x {args.outline[1]:.2f} um, notch {args.outline[2]:.2f} x "
          f"{args.outline[3]:.2f} um, standard cells {kept_area:.0f} of {seen_area:.0f} um2 kept")


if __name__ == "__main__":
    main()
