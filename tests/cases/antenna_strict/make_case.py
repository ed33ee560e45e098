# Writes two small layouts for the strict antenna check (make antenna-strict-cases):
#   bad.gds   one gate joined to 100 um2 of Metal2 with no diode, a ratio of
#             about 1,500 against the limit of 200, which must be reported;
#   good.gds  the same, with an n+ diffusion of 1 um2 joined in Metal1, which
#             protects the gate on every layer, so nothing must be reported;
#   near.gds  the gate with 13.53 um2 of Metal2 and no diode, a ratio of 210,
#             which the check must report as one that may stand.
# Layer numbers are the kit's GDS layers for Activ, GatPoly, Cont, Metal1,
# Via1 and Metal2. Run: $PYTHON_EXE make_case.py OUT_DIR
import sys
import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, diode, metal2_length=100.0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))

    # a transistor gate of 0.13 x 0.5 um
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.435, -0.2, 0.565, 1.1)
    box(GATPOLY, 0.3, 1.0, 0.7, 1.5)
    box(CONT, 0.42, 1.17, 0.58, 1.33)
    box(METAL1, 0.3, 1.1, 0.7, 1.4)
    box(VIA1, 0.405, 1.155, 0.595, 1.345)
    # Metal2 on the gate, 1 um wide
    box(METAL2, 0.3, 1.1, 0.3 + metal2_length, 2.1)
    if diode:
        box(ACTIV, 5.0, -1.0, 6.0, 0.0)
        box(CONT, 5.42, -0.58, 5.58, -0.42)
        box(METAL1, 5.3, -0.7, 5.7, 1.4)
        box(METAL1, 0.3, 1.1, 5.7, 1.4)
    layout.write(path)


out = sys.argv[1]
write(f"{out}/bad.gds", diode=False)
write(f"{out}/good.gds", diode=True)
write(f"{out}/near.gds", diode=False, metal2_length=13.53)
