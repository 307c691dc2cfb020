# ============================================================================
# pin_table.py
# Pin tables of the strip and the partition
# ============================================================================
#
# openroad -python -exit scripts/pin_table.py --top-odb FILE --partition-lef FILE --run RUN [--out FILE]

import argparse
import re
import sys
import textwrap
from collections import defaultdict

import odb

SIDES = ("west", "north", "south", "east")

# Ports and widths of both levels, as the specifications list them
TOP_PORTS = {
    "clk_core": 1, "clk_reg": 1, "rst_core_n": 1, "rst_reg_n": 1,
    "seg_valid": 1, "seg_data": 32, "seg_last": 1, "seg_ready": 1,
    "coef_valid": 1, "coef_data": 128, "coef_tag": 24, "coef_ready": 1,
    "reg_req": 1, "reg_we": 1, "reg_addr": 8, "reg_wdata": 32, "reg_ack": 1, "reg_rdata": 32,
    "test_mode": 1, "test_se": 1, "scan_in": 10, "scan_out": 10,
}
PARTITION_PORTS = {
    "clk_core": 1, "rst_core_n": 1,
    "block_valid": 1, "block_half": 1, "block_number": 17, "block_lcup": 11, "block_lref": 11,
    "block_planes": 4, "block_passes": 2, "block_words": 9,
    "block_release": 1, "block_release_half": 1, "block_error": 1,
    "segmem_rd_en": 1, "segmem_rd_addr": 9, "segmem_rd_data": 32,
    "coefmem_wr_en": 1, "coefmem_wr_addr": 9, "coefmem_wr_data": 32,
    "coefmem_rd_en": 1, "coefmem_rd_addr": 9, "coefmem_rd_data": 32,
    "out_valid": 1, "out_data": 32, "out_tag": 24, "out_ready": 1,
    "test_mode": 1, "test_se": 1, "scan_in": 2, "scan_out": 2,
}


class Pin:
    def __init__(self, name, direction, layer, box, outline):
        self.name = name
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        self.base, self.index = (match.group(1), int(match.group(2))) if match else (name, None)
        self.direction = direction
        self.layer = layer
        self.width = box[2] - box[0]
        self.height = box[3] - box[1]
        self.side = side_of(box, outline, name)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        self.position = centre_y if self.side in ("west", "east") else centre_x


def side_of(box, outline, name):
    touching = []
    if abs(box[0] - outline[0]) < 1e-6:
        touching.append("west")
    if abs(box[2] - outline[2]) < 1e-6:
        touching.append("east")
    if abs(box[1] - outline[1]) < 1e-6:
        touching.append("south")
    if abs(box[3] - outline[3]) < 1e-6:
        touching.append("north")
    if len(touching) != 1:
        sys.exit(f"pin_table: pin {name} touches {len(touching)} edges of the outline, expected one")
    return touching[0]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_top(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        sys.exit(f"pin_table: cannot read {path}: {error}")
    if database.getChip() is None:
        sys.exit(f"pin_table: no design in {path}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]

    signals, supplies = [], defaultdict(list)
    for term in block.getBTerms():
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sys.exit(f"pin_table: port {term.getName()} has no pin shape in {path}")
        for box in boxes:
            corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
            pin = Pin(term.getName(), term.getIoType().lower(), box.getTechLayer().getName(), corners, outline)
            if term.getSigType() in ("POWER", "GROUND"):
                supplies[term.getName()].append(pin)
            else:
                signals.append(pin)
    return block.getName(), outline, signals, supplies


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin_table: cannot read {path}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_table: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        sys.exit(f"pin_table: no SIZE for {name} in {path}")
    outline = [0.0, 0.0, float(size.group(1)), float(size.group(2))]

    signals, supplies = [], defaultdict(list)
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        rects = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                rects.append((layer, [float(value) for value in line.split()[1:5]]))
        if not direction or not rects:
            sys.exit(f"pin_table: pin {pin_name} of {name} has no direction or no shape in {path}")
        supply = use is not None and use.group(1) in ("POWER", "GROUND")
        if supply:
            # A strap is given once for its whole length and once for each
            # end. The whole length stands for it.
            height = outline[3] - outline[1]
            for layer, box in rects:
                if abs(box[3] - box[1] - height) < 1e-6:
                    supplies[pin_name].append(Strap(layer, box))
            if not supplies[pin_name]:
                sys.exit(f"pin_table: supply pin {pin_name} of {name} has no full-height strap in {path}")
            continue
        if len(rects) != 1:
            sys.exit(f"pin_table: pin {pin_name} of {name} has {len(rects)} shapes, expected one")
        layer, box = rects[0]
        signals.append(Pin(pin_name, direction.group(1).lower(), layer, box, outline))
    return name, outline, signals, supplies


class Strap:
    def __init__(self, layer, box):
        self.layer = layer
        self.width = box[2] - box[0]
        self.position = (box[0] + box[2]) / 2


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

def port_rows(pins):
    """One row for each port: its bits' edge, layer and span."""
    by_port = defaultdict(list)
    for pin in pins:
        by_port[pin.base].append(pin)
    rows = []
    for base, bits in by_port.items():
        sides = {pin.side for pin in bits}
        layers = {pin.layer for pin in bits}
        if len(sides) != 1 or len(layers) != 1:
            sys.exit(f"pin_table: the bits of {base} stand on {len(sides)} edges and {len(layers)} layers")
        positions = [pin.position for pin in bits]
        rows.append((SIDES.index(bits[0].side), min(positions),
                     [base, short_direction(bits[0].direction), str(len(bits)), bits[0].side, bits[0].layer,
                      f"{min(positions):.3f}", f"{max(positions):.3f}"]))
    return [row for *_, row in sorted(rows)]


def short_direction(direction):
    return {"input": "in", "output": "out", "inout": "inout"}.get(direction, direction)


def pitch_text(positions):
    if len(positions) < 2:
        return "--"
    steps = sorted({round(b - a, 2) for a, b in zip(positions, positions[1:])})
    if len(steps) == 1:
        return f"{steps[0]:.2f}"
    return f"{steps[0]:.2f} to {steps[-1]:.2f}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def port_table(pins):
    header = ["Port", "Dir", "Width", "Side", "Layer", "From (um)", "To (um)"]
    return table(header, port_rows(pins))


def pin_table(pins):
    ordered = sorted(pins, key=lambda pin: (SIDES.index(pin.side), pin.position))
    rows = [[pin.side, f"{pin.position:.3f}", pin.name, short_direction(pin.direction), pin.layer]
            for pin in ordered]
    return table(["Side", "Position (um)", "Pin", "Dir", "Layer"], rows)


def shape_text(pins):
    shapes = defaultdict(set)
    for pin in pins:
        size = (pin.width, pin.height) if pin.side in ("north", "south") else (pin.height, pin.width)
        shapes[pin.layer].add(tuple(round(value, 2) for value in size))
    parts = []
    for layer in sorted(shapes):
        sizes = " or ".join(f"{along:.2f} x {deep:.2f} um" for along, deep in sorted(shapes[layer]))
        parts.append(f"{sizes} on {layer}")
    return ", ".join(parts)


def strip_supply_table(supplies):
    rows = []
    for net in sorted(supplies):
        by_side = defaultdict(dict)
        for pin in supplies[net]:
            # A strap end may carry more than one shape. It counts once.
            key = round(pin.position, 3)
            kept = by_side[pin.side].get(key)
            if kept is None or pin.height > kept.height:
                by_side[pin.side][key] = pin
        for side in SIDES:
            ends = sorted(by_side[side].values(), key=lambda pin: pin.position)
            if not ends:
                continue
            widths = sorted({round(pin.width, 3) for pin in ends})
            rows.append([net, side, ends[0].layer, str(len(ends)), " or ".join(f"{width:.2f}" for width in widths),
                         f"{ends[0].position:.2f}", f"{ends[-1].position:.2f}",
                         pitch_text([pin.position for pin in ends])])
    header = ["Net", "Side", "Layer", "Pins", "Width (um)", "First (um)", "Last (um)", "Pitch (um)"]
    return table(header, rows)


def partition_supply_table(supplies):
    rows = []
    for net in sorted(supplies):
        straps = sorted(supplies[net], key=lambda strap: strap.position)
        rows.append([net, straps[0].layer, str(len(straps)), f"{straps[0].width:.2f}",
                     f"{straps[0].position:.2f}", f"{straps[-1].position:.2f}",
                     pitch_text([strap.position for strap in straps])])
    header = ["Net", "Layer", "Straps", "Width (um)", "First (um)", "Last (um)", "Pitch (um)"]
    return table(header, rows)


def check_ports(level, pins, expected):
    widths = defaultdict(int)
    for pin in pins:
        widths[pin.base] += 1
    for port, width in expected.items():
        if widths.get(port, 0) != width:
            sys.exit(f"pin_table: {level} has {widths.get(port, 0)} pins for {port}, expected {width}")
    extra = sorted(set(widths) - set(expected))
    if extra:
        sys.exit(f"pin_table: {level} has pins of unknown ports: {', '.join(extra)}")


def order_text(pins):
    by_port = defaultdict(list)
    for pin in pins:
        if pin.index is not None:
            by_port[pin.base].append(pin)
    scattered = []
    for base, bits in sorted(by_port.items()):
        positions = [pin.position for pin in sorted(bits, key=lambda pin: pin.index)]
        rising = all(b > a for a, b in zip(positions, positions[1:]))
        falling = all(b < a for a, b in zip(positions, positions[1:]))
        if not (rising or falling):
            scattered.append(base)
    if not scattered:
        return "The bits of every bus stand in the order of their index."
    if len(scattered) == len(by_port):
        return (f"None of the {len(by_port)} buses has its bits in the order of their index, so each "
                "bit's position must be taken from the table of pins.")
    return (f"The bits of {len(scattered)} of the {len(by_port)} buses do not stand in the order of their "
            "index, so each bit's position must be taken from the table of pins.")


def paragraph(text):
    return textwrap.fill(text, width=76, break_on_hyphens=False)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="pin tables of the strip and the partition, as reStructuredText")
parser.add_argument("--top-odb", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--run", required=True, help="run that the layouts belong to, named in the tables")
parser.add_argument("--section", default="2", help="number of the including section")
parser.add_argument("--out", default="doc/pins.rst")
parser.add_argument("--fault", choices=["drop-pin"], help="drop the partition's clk_core pin, which must fail")
arguments = parser.parse_args()

top_name, top_outline, top_pins, top_supplies = read_top(arguments.top_odb)
dec_name, dec_outline, dec_pins, dec_supplies = read_lef(arguments.partition_lef)
if arguments.fault == "drop-pin":
    dec_pins = [pin for pin in dec_pins if pin.name != "clk_core"]

# Every port of both levels must have its pins, so that a stage that dropped
# one stops here rather than leaving a short table.
check_ports(top_name, top_pins, TOP_PORTS)
check_ports(dec_name, dec_pins, PARTITION_PORTS)
for level, supplies in ((top_name, top_supplies), (dec_name, dec_supplies)):
    for net in ("VDD", "VSS"):
        if not supplies.get(net):
            sys.exit(f"pin_table: {level} has no {net} pin")


def heading(number, title):
    text = f"{arguments.section}.{number} {title}"
    return [text, "-" * len(text), ""]


top_depth = max(pin.height for pins in top_supplies.values() for pin in pins)
lines = [
    ".. " + "=" * 76,
    ".. pins.rst",
    ".. Pin tables, generated by scripts/pin_table.py",
    ".. " + "=" * 76,
    "",
    f".. Written by scripts/pin_table.py (make pin-tables) from {arguments.top_odb}",
    f".. and {arguments.partition_lef}, run {arguments.run}. Edits are lost when it runs.",
    "",
    *heading(1, "Strip signal pins"),
    paragraph(f"The strip ``{top_name}`` is {top_outline[2] - top_outline[0]:,.2f} x {top_outline[3] - top_outline[1]:,.2f} um "
    f"and has {len(top_pins)} signal pins, whose shapes, along the edge by into the die, are {shape_text(top_pins)}. "
    "A position is the centre of the pin's shape, counted from the die's lower left corner "
    "along the edge (y on the west and east edges, x on the north and south edges). "
    f"The span of each port in run {arguments.run} is given in the following table."),
    "",
    port_table(top_pins),
    "",
    paragraph(f"{order_text(top_pins)} The pins of each edge are listed below in order of position."),
    "",
    pin_table(top_pins),
    "",
    *heading(2, "Strip supply pins"),
    paragraph("The strip's supply pins are the ends of its met4 straps at the north and south edges, each "
    f"{top_depth:.2f} um deep. They are counted below from run {arguments.run}, with positions as for the "
    "signal pins."),
    "",
    strip_supply_table(top_supplies),
    "",
    *heading(3, "Partition signal pins"),
    paragraph(f"The partition ``{dec_name}`` is {dec_outline[2]:.2f} x {dec_outline[3]:.2f} um and has "
    f"{len(dec_pins)} signal pins, whose shapes, along the edge by into the outline, are {shape_text(dec_pins)}. Positions are counted from "
    "the partition's own origin, in the R0 orientation in which all four copies are placed. "
    f"The span of each port in the abstract of run {arguments.run} is given in the following table."),
    "",
    port_table(dec_pins),
    "",
    paragraph(f"{order_text(dec_pins)} The pins of each edge are listed below in order of position."),
    "",
    pin_table(dec_pins),
    "",
    *heading(4, "Partition supply pins"),
    paragraph("The partition's supply pins are its met4 straps, each the full height of the outline. "
    "Their positions, the straps' centres in x, are given in the following table."),
    "",
    partition_supply_table(dec_supplies),
    "",
]

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"pin_table: {len(top_pins)} strip pins, {len(dec_pins)} partition pins written to {arguments.out}")
