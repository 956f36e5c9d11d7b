#!/usr/bin/env python3
# ======================================================================
# bad_fill.py  Small layout with thin metal and broken fill
# ======================================================================
#
# Generates a case for scripts/density.sh and scripts/fill_rules.sh, both
# of which must fail on it. The layout is 100 by 100 um with one wire per
# metal, so every density minimum is missed, and each fill shape below
# breaks one rule of the kit.

import argparse

import klayout.db as db

FILL = 22

# Fill shapes (um) and the rule each of them breaks
BROKEN = [
    (10, (10.0, 10.0, 10.8, 14.0)),     # M2Fil.a1, 0.8 um wide
    (10, (20.0, 10.0, 22.0, 14.0)),     # M2Fil.b, 0.3 um from the next
    (10, (22.3, 10.0, 24.3, 14.0)),
    (30, (30.0, 50.3, 34.0, 52.3)),     # M3Fil.c, 0.3 um from the wire
    (50, (40.0, 10.0, 46.0, 12.0)),     # M4Fil.a2, 6 um long
    (126, (10.0, 70.0, 17.0, 77.0)),    # TM1Fil.b, 2 um from the next
    (126, (19.0, 70.0, 26.0, 77.0)),
    (134, (40.0, 70.0, 44.0, 80.0)),    # TM2Fil.a, 4 um wide
    (1, (60.0, 20.3, 63.0, 23.0)),      # AFil.c1, 0.3 um from Activ
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_fill")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 100, 100))

    # One wire per layer
    for layer in (8, 10, 30, 50, 67, 126, 134):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(5, 48, 95, 50))
    top.shapes(layout.layer(1, 0)).insert(db.DBox(55, 15, 70, 20))

    for layer, box in BROKEN:
        top.shapes(layout.layer(layer, FILL)).insert(db.DBox(*box))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
