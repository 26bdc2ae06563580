# Test input for the strict antenna check (scripts/antenna_strict.py), written by this script.
# Run inside KLayout: klayout -b -r tests/cases/antenna_case.py -rd out=FILE.gds -rd joined=metal1|metal2
#
# One NMOS-like gate (GatPoly across Activ) whose poly is tied by a contact to a 10 x 10 um Metal1
# plate: 100 um2 of metal over 0.065 um2 of gate, a ratio of about 1,540 against the kit's 200. A
# separate diffusion of 2 um2 is the net's only discharge path. With joined=metal1 it reaches the
# plate on Metal1 already, so the plate is discharged while it is etched and the case is clean.
# With joined=metal2 it reaches the plate only through Metal2, so the plate floats while Metal1 is
# etched: the kit's own deck counts the diffusion anyway and passes it, and a strict check must
# flag it.
import pya

GDS_LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
}


def main():
    path = globals().get("out")
    mode = globals().get("joined")
    if not path or mode not in ("metal1", "metal2"):
        raise SystemExit("antenna_case.py: give -rd out=FILE.gds -rd joined=metal1|metal2")
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in GDS_LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(index[name]).insert(pya.DBox(x1, y1, x2, y2))

    # The gate: GatPoly 0.13 um wide across an Activ strip 0.5 um high, with a poly landing pad
    # above the Activ for the contact.
    box("Activ", 0.0, 0.0, 1.0, 0.5)
    box("GatPoly", 0.435, -0.2, 0.565, 1.2)
    box("GatPoly", 0.3, 1.0, 0.7, 1.4)
    box("Cont", 0.42, 1.12, 0.58, 1.28)
    # The plate on Metal1 over the poly contact.
    box("Metal1", 0.0, 1.0, 10.0, 11.0)

    # The discharge path: a diffusion of 2 x 1 um with a contact and its own Metal1 pad.
    box("Activ", 20.0, 0.0, 22.0, 1.0)
    box("Cont", 20.92, 0.42, 21.08, 0.58)
    if mode == "metal1":
        # The pad runs on Metal1 into the plate.
        box("Metal1", 10.0, 0.2, 21.5, 0.8)
        box("Metal1", 9.0, 0.2, 10.5, 5.0)
    else:
        # The pad stays apart from the plate on Metal1, and Metal2 joins the two.
        box("Metal1", 20.5, 0.1, 21.5, 1.5)
        box("Via1", 20.9, 1.1, 21.09, 1.29)
        box("Via1", 9.4, 1.1, 9.59, 1.29)
        box("Metal2", 9.2, 0.9, 21.3, 1.5)
    layout.write(path)


main()
