# ============================================================================
# antenna_gds_case.py
# Small layouts for the GDS antenna check
# ============================================================================

# A buf_1 whose input climbs by stacked vias to a met4 wire. At 500 um the
# wire's side area is about 4,000 times the gate area, far over the limit
# of 400 for a net without diffusion; at 20 um it is under it. At 250 um a
# diode joined on met1 raises the limit above the ratio, and the same diode
# joined only through met5 must not count at met4.

import argparse
import os

import klayout.db as db

CELL_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")

# GDS layer and datatype of li1 and of each step up from it, with the
# square drawn at a pin, in um
STACK = [
    ((67, 20), 0.17),
    ((67, 44), 0.17),
    ((68, 20), 0.40),
    ((68, 44), 0.15),
    ((69, 20), 0.40),
    ((69, 44), 0.20),
    ((70, 20), 0.40),
    ((70, 44), 0.20),
    ((71, 20), 1.20),
    ((71, 44), 0.80),
    ((72, 20), 1.60),
]
MET1 = (68, 20)
MET4 = (71, 20)
MET5 = (72, 20)
VIA4 = (71, 44)
DIODE_X = 20.0


def copy_cell(kit, layout, name):
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


def label(kit, cell_name, text):
    layer = kit.find_layer(67, 5)
    for shape in kit.cell(cell_name).shapes(layer).each():
        if shape.is_text() and shape.text_string == text:
            return shape.text_dpos
    raise SystemExit(f"FAIL  no label {text} on {cell_name}")


def square(top, layout, layer, centre, size):
    top.shapes(layout.layer(*layer)).insert(
        db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2))


def stack(top, layout, centre, up_to):
    for layer, size in STACK:
        square(top, layout, layer, centre, size)
        if layer == up_to:
            return


def write_case(path, wire_um, diode=None):
    kit = db.Layout()
    kit.read(CELL_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_case")

    buffer = copy_cell(kit, layout, "sky130_fd_sc_hd__buf_1")
    top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans()))
    pin = label(kit, "sky130_fd_sc_hd__buf_1", "A")
    stack(top, layout, pin, MET4)

    # The long wire runs west, away from the diode
    top.shapes(layout.layer(*MET4)).insert(db.DBox(pin.x - wire_um, pin.y - 0.15, pin.x + 0.6, pin.y + 0.15))

    if diode:
        cell = copy_cell(kit, layout, "sky130_fd_sc_hd__diode_2")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(DIODE_X, 0)))
        diode_pin = label(kit, "sky130_fd_sc_hd__diode_2", "DIODE") + db.DVector(DIODE_X, 0)
        if diode == "met1":
            stack(top, layout, diode_pin, MET1)
            shapes = top.shapes(layout.layer(*MET1))
            shapes.insert(db.DBox(pin.x, pin.y - 0.15, diode_pin.x, pin.y + 0.15))
            shapes.insert(db.DBox(diode_pin.x - 0.15, min(pin.y, diode_pin.y), diode_pin.x + 0.15, max(pin.y, diode_pin.y)))
        else:
            # Up to met5 at the diode, across on met5, down onto the long wire
            stack(top, layout, diode_pin, MET5)
            landing = db.DPoint(pin.x - 10.0, pin.y)
            square(top, layout, VIA4, landing, 0.8)
            square(top, layout, MET5, landing, 1.6)
            top.shapes(layout.layer(*MET5)).insert(db.DBox(landing.x, diode_pin.y - 0.8, diode_pin.x, diode_pin.y + 0.8))
            top.shapes(layout.layer(*MET5)).insert(db.DBox(landing.x - 0.8, min(landing.y, diode_pin.y), landing.x + 0.8, max(landing.y, diode_pin.y)))

    layout.write(path)
    joined = f", diode joined on {diode}" if diode else ""
    print(f"INFO  {path}: buf_1 input on a {wire_um:g} um met4 wire{joined}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    write_case(os.path.join(args.folder, "long_wire.gds"), 500.0)
    write_case(os.path.join(args.folder, "short_wire.gds"), 20.0)
    write_case(os.path.join(args.folder, "diode_low.gds"), 250.0, "met1")
    write_case(os.path.join(args.folder, "diode_high.gds"), 250.0, "met5")


if __name__ == "__main__":
    main()
