#!/usr/bin/env python3
"""Small layouts with known differences for the mask comparison"""

import argparse
import os

import klayout.db as db


def layout(top="menton_fsc", move=0, cell_box=(0, 0, 400, 400), label="A", extra_layer=False, wire_dx=0, via_dx=0):
    result = db.Layout()
    result.dbu = 0.00025
    active = result.layer(11, 0)
    metal1 = result.layer(19, 0)
    metal2 = result.layer(20, 0)
    via1 = result.layer(21, 0)
    pin = result.layer(19, 251)

    # One cell with a label, and one via
    inverter = result.create_cell("INVx1_TEST")
    inverter.shapes(active).insert(db.Box(*cell_box))
    inverter.shapes(metal1).insert(db.Box(100, 100, 300, 300))
    inverter.shapes(pin).insert(db.Text(label, db.Trans(200, 200)))
    via = result.create_cell("VIA_VIA12")
    via.shapes(metal1).insert(db.Box(-40, -40, 40, 40))
    via.shapes(metal2).insert(db.Box(-40, -40, 40, 40))
    via.shapes(via1).insert(db.Box(-20, -20, 20, 20))

    # Ten cells in a row, a via and a wire
    cell = result.create_cell(top)
    for index in range(10):
        x = 1000 * index + (move if index == 3 else 0)
        cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)))
    cell.insert(db.CellInstArray(via.cell_index(), db.Trans(200 + via_dx, 200)))
    cell.shapes(metal2).insert(db.Path([db.Point(200 + wire_dx, 200), db.Point(5200 + wire_dx, 200)], 80))
    if extra_layer:
        cell.shapes(result.layer(30, 0)).insert(db.Box(0, 0, 1000, 1000))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder to write the layouts to")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    cases = {
        "base": {}, "same": {}, "moved_cell": {"move": 500}, "metal": {"wire_dx": 400, "via_dx": 400},
        "cell_changed": {"cell_box": (0, 0, 400, 480)}, "label": {"label": "B"}, "extra_layer": {"extra_layer": True},
        "other_top": {"top": "other"},
    }
    for name, changes in cases.items():
        layout(**changes).write(os.path.join(options.out, f"{name}.gds"))
        print(f"mask cases: wrote {name}.gds")


if __name__ == "__main__":
    main()
