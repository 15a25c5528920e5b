#!/usr/bin/env python3
# =============================================================================
# antenna_bad_gds.py : gates with long wires for the antenna check
# =============================================================================

import argparse

import klayout.db as db

# Layers of the kit's map (number, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

GATE_LENGTH = 0.13
GATE_WIDTH = 1.0
WIRE_WIDTH = 0.3
ROW_PITCH = 10.0


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def transistor(cell, layout, y):
    """NMOS gate of 0.13 um2 with its poly contact; returns the contact centre."""
    x = 0.0
    box(cell, layout, ACTIV, x, y, x + 2.0, y + GATE_WIDTH)
    box(cell, layout, GATPOLY, x + 0.935, y - 0.2, x + 1.065, y + 1.6)
    box(cell, layout, GATPOLY, x + 0.8, y + 1.3, x + 1.2, y + 1.7)
    box(cell, layout, CONT, x + 0.92, y + 1.42, x + 1.08, y + 1.58)
    box(cell, layout, METAL1, x + 0.85, y + 1.35, x + 1.15, y + 1.65)
    return x + 1.0, y + 1.5


def wire_length(ratio):
    """Length of a wire whose area gives the ratio against one gate."""
    return ratio * GATE_LENGTH * GATE_WIDTH / WIRE_WIDTH


def via_stack(cell, layout, x, y, via, lower, upper):
    box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, lower, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(cell, layout, upper, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def diffusion(cell, layout, x, y):
    """N diffusion of 1 um2 with a contact and a Metal1 pad at (x, y)."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS of gates with and without protection.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_bad")
    parser.add_argument("--clean", action="store_true", help="only the gates within the allowance")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    # Row 0: Metal1 wire at ratio 500, no diode
    if not args.clean:
        x, y = transistor(top, layout, 0 * ROW_PITCH)
        box(top, layout, METAL1, x - 0.15, y - 0.15, x + wire_length(500), y + 0.15)

    # Row 1: Metal1 wire at ratio 210, inside the allowance
    x, y = transistor(top, layout, 1 * ROW_PITCH)
    box(top, layout, METAL1, x - 0.15, y - 0.15, x + wire_length(210), y + 0.15)

    # Row 2: Metal2 wire at ratio 400 whose driver joins on Metal3 only.
    # The kit's deck sees the driver's diffusion on the whole net and
    # passes it; the strict copy counts the wire.
    if not args.clean:
        x, y = transistor(top, layout, 2 * ROW_PITCH)
        via_stack(top, layout, x, y, VIA1, METAL1, METAL2)
        end = x + wire_length(400)
        box(top, layout, METAL2, x - 0.15, y - 0.15, end, y + 0.15)
        via_stack(top, layout, end, y, VIA2, METAL2, METAL3)
        box(top, layout, METAL3, end - 0.15, y - 0.15, end + 3.15, y + 0.15)
        via_stack(top, layout, end + 3.0, y, VIA2, METAL2, METAL3)
        via_stack(top, layout, end + 3.0, y, VIA1, METAL1, METAL2)
        diffusion(top, layout, end + 3.0, y)

    # Row 3: the same wire with the driver joined on Metal1
    x, y = transistor(top, layout, 3 * ROW_PITCH)
    box(top, layout, METAL1, x - 0.15, y - 0.15, x + 3.15, y + 0.15)
    diffusion(top, layout, x + 3.0, y)
    via_stack(top, layout, x, y, VIA1, METAL1, METAL2)
    box(top, layout, METAL2, x - 0.15, y - 0.15, x + wire_length(400), y + 0.15)

    layout.write(args.out)


if __name__ == "__main__":
    main()
