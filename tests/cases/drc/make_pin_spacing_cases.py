#!/usr/bin/env python3
# ============================================================================
# make_pin_spacing_cases.py: small layouts for the pin spacing check
# ============================================================================
# Writes a good and a bad layout: a bank abstract with a signal pin 24 nm
# from its supply strip, and a wire onto the pin. In the bad one a second
# wire ends 24 nm short of the strip's other end.
import sys

import klayout.db as db


def write(path, stray_wire):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("sge_slice")
    bank = layout.create_cell("fakeregfile_128x64")
    metal = layout.layer(40, 0)
    pin = layout.layer(40, 251)
    um = lambda value: int(round(value / layout.dbu))

    bank.shapes(pin).insert(db.Box(um(0.0), um(0.768), um(0.024), um(0.792)))
    bank.shapes(pin).insert(db.Box(um(0.048), um(0.768), um(8.312), um(0.864)))
    bank.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, um(8.36), um(33.6)))
    top.insert(db.CellInstArray(bank.cell_index(), db.Trans(db.Point(um(10.0), um(10.0)))))

    top.shapes(metal).insert(db.Box(um(9.0), um(10.768), um(10.024), um(10.792)))
    if stray_wire:
        top.shapes(metal).insert(db.Box(um(18.336), um(10.768), um(19.5), um(10.792)))
    layout.write(path)


if __name__ == "__main__":
    write(sys.argv[1], stray_wire=False)
    write(sys.argv[2], stray_wire=True)
