# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py LEVEL [--odb FILE] [--fault KIND]

import argparse
import re
import subprocess
import sys

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "mullion_dec"

# The outline is set from 50% of the synthesized cell area. Taps and
# placement repair add some points, and the tree and routing repair 7 to 10
# more, so a placed partition above 60% would pass the 68% at which met1 to
# met4 last routed clean. Below 45% the strip grows wider than planned.
UTILIZATION_SETTING = "0.50"
UTILIZATION_BAND = (45.0, 60.0)
# A routed partition carries the tree and the repair buffers too. It is held
# to the 68% at which met1 to met4 routed clean, fill cells left out.
ROUTED_BAND = (45.0, 68.0)
CHANNEL_BAND = (40.0, 80.0)
CHAIN_FLOPS = 2200
TOP_LAYER = {"mullion_dec": "met4", "mullion_t1": "met5"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

results = []


def report(item, passed, text):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {text}")


def pending_items(level):
    """Items of this check listed in signoff/pending as floorplan/LEVEL/ITEM."""
    items = set()
    try:
        with open("signoff/pending") as listing:
            for line in listing:
                fields = line.split(None, 1)
                if fields and fields[0].startswith(f"floorplan/{level}/"):
                    items.add(fields[0].split("/", 2)[2])
    except FileNotFoundError:
        pass
    return items


def microns(value):
    return value / DBU


def box_of(thing):
    box = thing.getBBox() if hasattr(thing, "getBBox") else thing
    return [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def flow_settings(level):
    """The KEY=value settings that the Makefile passes to the level's stages."""
    name = {"mullion_dec": "DEC_ENV", "mullion_t1": "TOP_ENV"}[level]
    done = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)", f"print-{name}"],
                          capture_output=True, text=True)
    return dict(re.findall(r"(?:^|\s)([A-Z_][A-Z0-9_]*)=(\S*)", done.stdout))


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------

def check_layers(level, block, settings):
    limit = TOP_LAYER[level]
    allowed = LAYER_ORDER[:LAYER_ORDER.index(limit) + 1]
    setting = settings.get("MAX_LAYER")
    report("routing/setting", setting == limit, f"MAX_LAYER is {setting}, the level routes up to {limit}")

    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                    above.add(f"{net.getName()} on {layer.getName()}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    above.add(f"pin {term.getName()} on {box.getTechLayer().getName()}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != PARTITION:
            continue
        for term in master.getMTerms():
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() not in LAYER_ORDER[:LAYER_ORDER.index("met4") + 1]:
                        above.add(f"{inst.getName()}/{term.getName()} on {layer.getName()}")
    report("routing/layers", not above, f"grid and pins within {limit}" if not above else
           f"{len(above)} shapes above {limit}: {', '.join(sorted(above)[:4])}")


def edge_of(box, die):
    """The die edge that a pin lies on."""
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def pins_by_pattern(block, die, pattern):
    found = []
    for term in block.getBTerms():
        if re.match(pattern, term.getName()):
            boxes = [box_of(pin) for pin in term.getBPins()]
            if boxes:
                found.append((term.getName(), boxes[0], edge_of(boxes[0], die)))
            else:
                found.append((term.getName(), None, "unplaced"))
    return found


def check_pin_group(block, die, item, pattern, edges, where=None):
    """Every pin of the group is on one of the edges, and where(box) holds."""
    pins = pins_by_pattern(block, die, pattern)
    wrong = [f"{name} ({edge})" for name, box, edge in pins if edge not in edges or where and not where(box)]
    if not pins:
        report(f"pins/{item}", False, f"no pin matches {pattern}")
    else:
        report(f"pins/{item}", not wrong, f"{len(pins)} pins on {'/'.join(edges)}" if not wrong else
               f"{len(wrong)} of {len(pins)} misplaced: {', '.join(wrong[:4])}")


def check_no_east_pins(block, die):
    """East of the strip, and east of a partition, nothing connects."""
    east = [name for name, _, edge in pins_by_pattern(block, die, r".") if edge == "east"]
    report("pins/east", not east, "no pins on the east edge" if not east else f"{len(east)} pins: {', '.join(east[:4])}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
INVERTING = re.compile(r"__(inv|clkinv)")


def scan_successors(net):
    """Scan inputs that a net reaches through buffers: flop SCD pins, lock-up latch D pins, partition scan inputs, scan outputs."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                found.append(("port", term.getName(), None))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if "__sdf" in master and pin == "SCD":
                found.append(("flop", inst.getName(), inst))
            elif "__dlx" in master and pin == "D":
                found.append(("latch", inst.getName(), inst))
            elif master == PARTITION and pin.startswith("scan_in"):
                found.append(("block", f"{inst.getName()}/{pin}", (inst, pin)))
            elif PASS_THROUGH.search(master) or INVERTING.search(master):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        waiting.append(out.getNet())
    return found


def output_net(inst, name="Q"):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getMTerm().getName() == name:
            return iterm.getNet()
    return None


def trace_chain(block, start):
    """(flops, end, blocks, fault) of the chain from a scan input port to the port where it ends."""
    net = block.findBTerm(start).getNet()
    flops, blocks, visited = 0, [], set()
    while True:
        steps = scan_successors(net)
        if len(steps) != 1:
            return flops, None, blocks, f"{len(steps)} scan inputs after {net.getName() if net else start}"
        kind, name, thing = steps[0]
        if kind == "port":
            return flops, name, blocks, None
        if name in visited:
            return flops, None, blocks, f"loop at {name}"
        visited.add(name)
        if kind == "flop":
            flops += 1
            net = output_net(thing)
        elif kind == "latch":
            net = output_net(thing)
        else:
            inst, pin = thing
            if pin not in PARTITION_CHAINS:
                return flops, None, blocks, f"the length of the partition's chain at {pin} is unknown"
            blocks.append(inst.getName())
            flops += PARTITION_CHAINS[pin]
            net = output_net(inst, pin.replace("scan_in", "scan_out"))


def loopbacks(block):
    """Scan flops whose SCD still loops to their own Q, as synthesis leaves them before stitching."""
    count = 0
    for inst in block.getInsts():
        if "__sdf" not in inst.getMaster().getName():
            continue
        scd = inst.findITerm("SCD").getNet()
        own = output_net(inst)
        if scd is None or own is not None and scd.getName() == own.getName():
            count += 1
    return count


def check_chains(block, expected, owners=None):
    """Each chain runs from scan_in[i] to scan_out[i], holds at most CHAIN_FLOPS flops and enters only its own partition."""
    if loose := loopbacks(block):
        report("scan/stitched", False, f"chains not yet stitched: {loose} scan flops loop SCD to their own Q or leave it open")
        return
    for index in range(expected):
        start, want = f"scan_in[{index}]", f"scan_out[{index}]"
        if block.findBTerm(start) is None:
            report(f"scan/chain{index}", False, f"no port {start}")
            continue
        flops, end, blocks, fault = trace_chain(block, start)
        owner = (owners or {}).get(index, [])
        passed = fault is None and end == want and 0 < flops <= CHAIN_FLOPS and blocks == owner
        text = fault or f"{flops} flops, {start} to {end}" + (f" through {', '.join(blocks)}" if blocks else "")
        if end not in (None, want):
            text += f", expected {want}"
        if fault is None and blocks != owner:
            text += f", expected {', '.join(owner) or 'no partition'}"
        report(f"scan/chain{index}", passed, text)


PARTITION_CHAINS = {}


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def check_partition(block, settings):
    die = box_of(block.getDieArea())
    core = block.getCoreArea()
    core_area = microns(core.dx()) * microns(core.dy())
    cells = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sky130_fd_sc_hd__fill_"))
    utilization = 100.0 * cells / core_area
    stage = "routed" if ROUTED else "placed"
    low, high = ROUTED_BAND if ROUTED else UTILIZATION_BAND
    setting = settings.get("DEC_UTILIZATION")
    report("utilization/setting", setting == UTILIZATION_SETTING, f"DEC_UTILIZATION is {setting}, planned {UTILIZATION_SETTING}")
    report(f"utilization/{stage}", low <= utilization <= high, f"{utilization:.1f}% of the core ({cells:.0f} of {core_area:.0f} um2), "
           f"band {low:.0f} to {high:.0f}%")

    check_pin_group(block, die, "memory", r"(segmem|coefmem)_", ["west"])
    check_pin_group(block, die, "descriptor", r"block_", ["north"])
    check_pin_group(block, die, "samples", r"out_", ["south"])
    check_no_east_pins(block, die)
    check_output_drivers(block)
    check_layers("mullion_dec", block, settings)
    check_chains(block, 2)


# The top's antenna check reads only the partition's abstract, so an output
# net may run inside the partition for a stub only (plan section 7).
OUTPUT_DRIVER_REACH = 20.0


def check_output_drivers(block):
    far = []
    count = 0
    for term in block.getBTerms():
        if term.getIoType() != "OUTPUT" or term.getSigType() != "SIGNAL":
            continue
        count += 1
        pin = term.getBBox()
        drivers = [iterm.getInst() for iterm in term.getNet().getITerms() if iterm.isOutputSignal()]
        if not drivers:
            far.append(f"{term.getName()} has no driver")
            continue
        for inst in drivers:
            box = inst.getBBox()
            dx = max(box.xMin() - pin.xMax(), pin.xMin() - box.xMax(), 0)
            dy = max(box.yMin() - pin.yMax(), pin.yMin() - box.yMax(), 0)
            distance = microns(dx + dy)
            if distance > OUTPUT_DRIVER_REACH:
                far.append(f"{term.getName()} {distance:.1f} um from {inst.getName()}")
    report("outputs/drivers", count > 0 and not far,
           f"{count} output pins, each driven from within {OUTPUT_DRIVER_REACH:.0f} um" if not far
           else f"{len(far)} of {count} beyond {OUTPUT_DRIVER_REACH:.0f} um: {', '.join(far[:4])}")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def macro_pin_side(inst, name):
    """The side of the placed macro that a pin of it faces."""
    return edge_of(box_of(inst.findITerm(name)), box_of(inst))


# What each memory's pins must face, from the data flow: segmem N writes
# from the north margin and reads into the gap, coefmem N takes port 0
# control from the decoder to its east and reads into the gap.
FACING = {
    "segmem": {"orient": "MX", "din0[0]": "north", "csb0": "west", "dout1[0]": "south"},
    "coefmem": {"orient": "MY", "din0[0]": "south", "csb0": "east", "dout1[0]": "north"},
}


def check_macros(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report("macros/count", len(srams) == 8, f"{len(srams)} SRAMs placed")
    for inst in sorted(srams, key=lambda inst: inst.getName()):
        role = "segmem" if "segmem" in inst.getName() else "coefmem" if "coefmem" in inst.getName() else None
        if role is None:
            report(f"macros/{inst.getName()}", False, "neither a segment nor a coefficient SRAM")
            continue
        want = FACING[role]
        orient = inst.getOrient()
        wrong = [f"{pin} faces {macro_pin_side(inst, pin)}" for pin in want if pin != "orient" and macro_pin_side(inst, pin) != want[pin]]
        passed = orient == want["orient"] and not wrong
        report(f"macros/{inst.getName()}", passed, f"{orient}, " + (", ".join(wrong) if wrong else
               f"din0 {want['din0[0]']}, csb0 {want['csb0']}, dout1 {want['dout1[0]']}") + (
               "" if orient == want["orient"] else f" (expected {want['orient']})"))


# A dout pin drives at most 27.6 fF, which a route of about 150 um reaches
# (plan section 9.1). Each capture flop is held within 25 um of its pin,
# a few rows and pin pitches, so that its route stays well short of that.
CAPTURE_REACH = 25.0


def capture_flops(inst):
    """(pin name, pin box, flop) for every dout pin of an SRAM that drives a flop's D input."""
    found = []
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if not re.match(r"dout[01]\[\d+\]$", name) or iterm.getNet() is None:
            continue
        flops = [sink.getInst() for sink in iterm.getNet().getITerms() if sink.getMTerm().getName() == "D"]
        found.append((name, box_of(iterm), flops[0] if flops else None))
    return found


def check_capture(block):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    for inst in sorted(srams, key=lambda inst: inst.getName()):
        macro = box_of(inst)
        far = []
        worst = 0.0
        pins = capture_flops(inst)
        for name, pin, flop in pins:
            if flop is None:
                far.append(f"{name} drives no flop")
                continue
            cell = box_of(flop)
            dx = max(0.0, cell[0] - pin[2], pin[0] - cell[2])
            dy = max(0.0, cell[1] - pin[3], pin[1] - cell[3])
            outside = cell[1] >= macro[3] or cell[3] <= macro[1]
            worst = max(worst, dx + dy)
            if dx + dy > CAPTURE_REACH or not outside:
                far.append(f"{flop.getName()} {dx + dy:.1f} um from {name}")
        passed = len(pins) == 64 and not far
        report(f"capture/{inst.getName().split('.')[0]}", passed,
               f"{len(pins)} capture flops, farthest {worst:.1f} um from its pin (at most {CAPTURE_REACH:.0f})"
               if passed else f"{len(pins)} capture flops; " + ", ".join(far[:3]))


def hard_objects(block):
    return [(inst.getName(), box_of(inst)) for inst in block.getInsts()
            if inst.getMaster().getName() in (SRAM, PARTITION)]


def channels(objects):
    """(names, gap box, width, axis) of every gap between two facing hard objects."""
    found = []
    for name, box in objects:
        for axis, (low, high, side_low, side_high) in (("x", (0, 2, 1, 3)), ("y", (1, 3, 0, 2))):
            facing = [(other[low] - box[high], other_name, other) for other_name, other in objects
                      if other[low] >= box[high] and overlap(box[side_low], box[side_high], other[side_low], other[side_high]) > 0]
            if not facing:
                continue
            width, other_name, other = min(facing)
            start = max(box[side_low], other[side_low])
            end = min(box[side_high], other[side_high])
            gap = [box[high], start, other[low], end] if axis == "x" else [start, box[high], end, other[low]]
            found.append((f"{name}|{other_name}", gap, width, axis))
    return found


def covered(gap, blockages):
    """Share of the gap's area under soft blockages."""
    area = (gap[2] - gap[0]) * (gap[3] - gap[1])
    under = 0.0
    for box in blockages:
        width = overlap(gap[0], gap[2], box[0], box[2])
        height = overlap(gap[1], gap[3], box[1], box[3])
        if width > 0 and height > 0:
            under += width * height
    return under / area if area > 0 else 0.0


def check_channels(block):
    objects = hard_objects(block)
    gaps = channels(objects)
    low, high = CHANNEL_BAND
    wrong = [f"{name} {width:.1f} um" for name, _, width, _ in gaps if not low <= width <= high]
    report("channels/width", bool(gaps) and not wrong, f"{len(gaps)} channels, {min((g[2] for g in gaps), default=0):.1f} to "
           f"{max((g[2] for g in gaps), default=0):.1f} um" if not wrong else f"{len(wrong)} outside {low:.0f} to {high:.0f} um: "
           + ", ".join(wrong[:4]))

    # Channels across the strip take only buffers. The gaps inside an SRAM
    # column hold the capture flops and stay open.
    soft = [box_of(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
    open_channels = [f"{name} {100 * covered(box, soft):.0f}%" for name, box, _, axis in gaps
                     if axis == "x" and covered(box, soft) < 0.95]
    crossing = [g for g in gaps if g[3] == "x"]
    report("channels/keepouts", bool(crossing) and not open_channels, f"{len(crossing)} channels under soft blockages"
           if not open_channels else f"{len(open_channels)} channels not covered: {', '.join(open_channels[:4])}")


def check_top(block, settings, partition_odb):
    die = box_of(block.getDieArea())
    middle = (die[0] + die[2]) / 2
    check_pin_group(block, die, "segment", r"seg_", ["north"], lambda box: box[2] <= middle)
    check_pin_group(block, die, "coefficient", r"coef_", ["south"], lambda box: box[0] >= middle)
    check_pin_group(block, die, "west", r"(clk_|rst_|reg_|test_|scan_)", ["west"])
    check_no_east_pins(block, die)

    check_macros(block)
    if FLOORPLAN_ONLY:
        print("note: capture flops are placed at placement and are not judged on a floorplan database")
    else:
        check_capture(block)
    check_channels(block)
    check_layers("mullion_t1", block, settings)

    if partition_odb:
        partition_db = odb.dbDatabase.create()
        odb.read_db(partition_db, partition_odb)
        partition_block = partition_db.getChip().getBlock()
        if not loopbacks(partition_block):
            for index in range(2):
                flops, end, _, fault = trace_chain(partition_block, f"scan_in[{index}]")
                if fault is None and end == f"scan_out[{index}]":
                    PARTITION_CHAINS[f"scan_in[{index}]"] = flops
    # Chains 2N and 2N+1 pass through u_decN alone, and chains 8 and 9 stay at the top.
    owners = {index: [f"u_dec{index // 2}"] for index in range(8)}
    # Chains are stitched at placement, so a floorplan database has none yet.
    if FLOORPLAN_ONLY:
        print("note: scan chains are stitched at placement and are not judged on a floorplan database")
    else:
        check_chains(block, 10, owners)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
parser.add_argument("level", choices=sorted(TOP_LAYER))
parser.add_argument("--odb", help="placed database (default build/LEVEL/3_place.odb)")
parser.add_argument("--partition-odb", default="build/mullion_dec/3_place.odb", help="the partition's, for its chain lengths")
parser.add_argument("--fault", choices=["turn-macro", "east-pin", "move-capture", "move-output-buffer"],
                    help="damage the database in memory, which must fail: turn the first SRAM by 180 degrees, "
                         "move a pin to the east edge, move a capture flop 100 um from its pin, or move a "
                         "partition output's driver 100 um from its pin")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
path = arguments.odb or f"build/{arguments.level}/3_place.odb"
ROUTED = path.endswith("final.odb")
FLOORPLAN_ONLY = path.endswith("2_floorplan.odb")
try:
    odb.read_db(database, path)
    block = database.getChip().getBlock()
except Exception as error:
    print(f"FAIL  database              {path} cannot be read: {error}")
    print(f"FLOORPLAN FAIL {arguments.level}")
    sys.exit(1)
DBU = block.getDbUnitsPerMicron()

if arguments.fault == "turn-macro":
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM)
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    print(f"note: {macro.getName()} turned to R180, so this run must fail")
elif arguments.fault == "east-pin":
    term = next(term for term in block.getBTerms() if term.getName() in ("segmem_rd_en", "seg_valid"))
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    width = box.xMax() - box.xMin()
    die = block.getDieArea()
    odb.dbBox_create(pin, box.getTechLayer(), die.xMax() - width, box.yMin(), die.xMax(), box.yMax())
    odb.dbBox_destroy(box)
    print(f"note: {term.getName()} moved to the east edge, so this run must fail")

elif arguments.fault == "move-capture":
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM)
    flop = next(flop for _, _, flop in capture_flops(macro) if flop is not None)
    x, y = flop.getLocation()
    flop.setPlacementStatus("PLACED")
    flop.setLocation(x + 100 * DBU, y)
    print(f"note: {flop.getName()} moved 100 um east, so this run must fail")

elif arguments.fault == "move-output-buffer":
    term = next(term for term in block.getBTerms() if term.getName().startswith("out_"))
    driver = next(iterm.getInst() for iterm in term.getNet().getITerms() if iterm.isOutputSignal())
    x, y = driver.getLocation()
    driver.setPlacementStatus("PLACED")
    driver.setLocation(x, y + 100 * DBU)
    print(f"note: {driver.getName()}, which drives {term.getName()}, moved 100 um north, so this run must fail")

settings = flow_settings(arguments.level)
if arguments.level == "mullion_dec":
    check_partition(block, settings)
else:
    check_top(block, settings, arguments.partition_odb)

# A failed item listed as pending leaves the verdict open, as the sign-off
# does with its own list. A listed item that passes is an error.
pending = set() if arguments.fault else pending_items(arguments.level)
failed = [item for item, passed in results if not passed]
stale = [item for item, passed in results if passed and item in pending]
stale += sorted(pending - {item for item, passed in results})
for item in stale:
    print(f"FAIL  pending/{item:<14} listed as pending but passes or names no item: remove the row")
if not results or stale or any(item not in pending for item in failed):
    verdict = "FAIL"
elif failed:
    verdict = "OPEN"
else:
    verdict = "PASS"
passed_count = len(results) - len(failed)
print(f"FLOORPLAN {verdict} {arguments.level}: {passed_count} of {len(results)} items passed"
      + (f", {len(failed)} pending" if verdict == "OPEN" else ""))
sys.exit(0 if verdict in ("PASS", "OPEN") else 1)
