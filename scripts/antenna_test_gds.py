"""Small test layouts for scripts/antenna_gds.py, made at run time.

An sg13g2_inv_1 from the kit's GDS whose input A is joined on Metal1 to a
60 x 60 um Metal1 plate (cumulative ratio about 15,000 against 200):

  plate    no diode: the check must fail on Metal1.
  diode    an sg13g2_antennanp joined to the plate on Metal1: it must pass.
  above    the same diode joined to the plate only through Metal2, so that
           Metal1 was etched with the gate unprotected: the strict check must
           fail on Metal1, where the kit's own deck passes it.

    python scripts/antenna_test_gds.py MODE OUT.gds     (top cell antenna_test)
"""
import os
import sys

import klayout.db as db

METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def main():
    mode, path = sys.argv[1], sys.argv[2]
    if mode not in ("plate", "diode", "above"):
        sys.exit(f"unknown mode {mode}")
    source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    kit = db.Layout()
    kit.read(source)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_test")
    m1, v1, m2 = (layout.layer(*pair) for pair in (METAL1, VIA1, METAL2))

    def place(name, x, y):
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))

    place("sg13g2_inv_1", 0.0, 0.0)
    # input pin A (0.31 1.52 .. 0.625 1.85) out to the west, then the plate
    top.shapes(m1).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
    top.shapes(m1).insert(db.DBox(-2.0, 1.55, 0.45, 1.80))
    top.shapes(m1).insert(db.DBox(-62.0, 1.55, -2.0, 61.55))
    if mode != "plate":
        # the diode's pin A is at 0.405 0.57 .. 1.05 1.16 in the cell
        place("sg13g2_antennanp", -70.0, 0.0)
        if mode == "diode":
            top.shapes(m1).insert(db.DBox(-69.3, 0.70, -61.0, 1.70))
        else:
            top.shapes(m1).insert(db.DBox(-69.4, 0.70, -69.0, 1.10))
            top.shapes(v1).insert(db.DBox(-69.30, 0.80, -69.11, 0.99))
            top.shapes(m2).insert(db.DBox(-69.4, 0.70, -58.0, 1.10))
            top.shapes(m2).insert(db.DBox(-58.4, 0.70, -58.0, 5.00))
            top.shapes(v1).insert(db.DBox(-58.30, 4.70, -58.11, 4.89))
    layout.write(path)


if __name__ == "__main__":
    main()
