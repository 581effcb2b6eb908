import math
import os
import re
import sys

import odb

# SLICE TARGETS
SLICE_UTILIZATION_PCT = 54.0
# The outline moves in steps of 1.728 um, about 0.7 points of utilization, and the port buffers
# and repair of the placement stage add about one point after the floorplan is sized.
SLICE_UTILIZATION_TOLERANCE_PCT = 1.5
SLICE_ASPECT = 1.5
SLICE_ASPECT_TOLERANCE = 0.1
SLICE_PIN_LAYER = "M5"
SLICE_TOP_LAYER = "M5"
SLICE_CHAINS = 4
SLICE_MACROS = {"fakeram_256x64": 4, "fakeregfile_64x64": 4}
GRID_LAYERS = ("M4", "M5", "M6")
MACRO_CHANNEL_UM = 2.0

# TOP TARGETS
SLICE_PLACES = {
    "u_slice0": ("R0", "west", "north"),
    "u_slice1": ("MY", "east", "north"),
    "u_slice2": ("MX", "west", "south"),
    "u_slice3": ("R180", "east", "south"),
}
SPINE_UM = 100.0
CHANNEL_UM = 10.0
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 10.0
KEEPOUT_X_FRACTION = 0.3
KEEPOUT_TOLERANCE_UM = 0.6
PORT_BAND_UM = 14.0
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
TOP_CHAINS = 21
APB_CHAIN = 20
SLICE_PIN_EDGE_LAYER = "M6"
CLOCK_PIN_LAYER = "M7"
EDGE_OF_PREFIX = {"iss_": "west", "ret_": "west", "line_": "east"}

level = os.environ.get("CHECK_LEVEL", "")
failures = []


def report(ok, item, figure):
    key = f"{level}_{item}"
    print(f"{'PASS' if ok else 'FAIL'} {key:<40} {figure}")
    if not ok:
        failures.append(key)


def um(value):
    return value / DBU


def level_number(name):
    match = re.fullmatch(r"M(\d)", name)
    return int(match.group(1)) if match else 0


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def first(items):
    return f", first {items[0]}" if items else ""


def lcm(values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def site_of(block):
    rows = block.getRows()
    if not rows:
        raise RuntimeError("the block has no rows")
    site = rows[0].getSite()
    return site.getWidth(), site.getHeight()


def pitch_of(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise RuntimeError(f"the technology has no layer {name}")
    return layer.getPitch()


# PLACED SHAPES
def placed(inst, box, origin=None, orient=None):
    # Maps a box of the master onto the die for an orientation without rotation.
    master = inst.getMaster() if isinstance(inst, odb.dbInst) else inst
    width, height = master.getWidth(), master.getHeight()
    if origin is None:
        origin = (inst.getBBox().xMin(), inst.getBBox().yMin())
        orient = inst.getOrient()
    if orient not in ("R0", "MY", "MX", "R180"):
        raise RuntimeError(f"{master.getName()} is turned by 90 degrees ({orient})")
    x1, y1, x2, y2 = box
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def signal_pin_boxes(master):
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    yield mterm.getName(), layer, box_of(shape)


def on_track(grid, layer, box):
    if grid is None:
        return False
    if layer.getDirection() == "VERTICAL":
        origin, count, step = grid.getGridPatternX(0)
        position = (box[0] + box[2]) // 2
    else:
        origin, count, step = grid.getGridPatternY(0)
        position = (box[1] + box[3]) // 2
    index, remainder = divmod(position - origin, step)
    return remainder == 0 and 0 <= index < count


def pins_off_track(block, master, origin, orient):
    off = []
    count = 0
    for pin, layer, box in signal_pin_boxes(master):
        count += 1
        if not on_track(block.findTrackGrid(layer), layer, placed(master, box, origin, orient)):
            off.append(f"{pin} on {layer.getName()}")
    return count, off


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    yield layer.getName(), box_of(shape)
            else:
                yield shape.getTechLayer().getName(), box_of(shape)


def special_shapes(net):
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                for box in shape.getViaBoxes([]):
                    if box.getTechLayer() is not None:
                        yield box.getTechLayer().getName(), box_of(box)
            elif shape.getTechLayer() is not None:
                yield shape.getTechLayer().getName(), box_of(shape)


# ROUTING LAYERS
def check_layers(block, top_layer, supply_layer):
    highest = os.environ.get("MAX_ROUTING_LAYER", "")
    lowest = os.environ.get("MIN_ROUTING_LAYER", "")
    ok = highest == top_layer and 1 <= level_number(lowest) <= level_number(top_layer)
    report(ok, "layers_setting", f"routing {lowest or 'unset'} to {highest or 'unset'}, target up to {top_layer}")

    highest_signal = 0
    highest_supply = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = level_number(box.getTechLayer().getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    highest_supply = max(highest_supply, number)
                else:
                    highest_signal = max(highest_signal, number)
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for name, _ in special_shapes(net):
            if supply:
                highest_supply = max(highest_supply, level_number(name))
            else:
                highest_signal = max(highest_signal, level_number(name))
        if net.getWire() is not None:
            for name, _ in wire_shapes(net.getWire()):
                highest_signal = max(highest_signal, level_number(name))
    report(highest_signal <= level_number(top_layer), "layers_signal",
           f"highest signal shape on M{highest_signal}, limit {top_layer}")
    report(0 < highest_supply <= level_number(supply_layer), "layers_supply",
           f"highest supply shape on M{highest_supply}, limit {supply_layer}")


# SCAN CHAINS
def master_kind(master):
    name = master.getName()
    if name.startswith("SDF"):
        return "scan_flop"
    if name.startswith(("DFF", "ASYNC_DFF")):
        return "flop"
    if name.startswith(("BUF", "INV", "HB", "CKINV")):
        return "repeater"
    if name.startswith("ICG"):
        return "clock_gate"
    if name == "lsu_slice":
        return "slice"
    return "other"


def single_output(inst):
    outputs = [i for i in inst.getITerms() if i.getIoType() == "OUTPUT" and i.getNet() is not None]
    return outputs[0] if len(outputs) == 1 else None


def sinks_through_repeaters(net):
    # Loads of a net and of every repeater tree behind it.
    loads = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(b for b in current.getBTerms() if b.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if master_kind(inst.getMaster()) == "repeater":
                out = single_output(inst)
                if out is not None:
                    pending.append(out.getNet())
            else:
                loads.append(iterm)
    return loads, ports


def next_in_chain(net, visited):
    loads, ports = sinks_through_repeaters(net)
    # A flop on a chain may also drive a functional output, so only a scan output ends it.
    scan_ports = [p for p in ports if p.getName().startswith("scan_out[")]
    if scan_ports:
        return "port", scan_ports[0]
    ranked = []
    for iterm in loads:
        inst = iterm.getInst()
        if inst.getName() in visited:
            continue
        kind = master_kind(inst.getMaster())
        pin = iterm.getMTerm().getName()
        if kind == "scan_flop" and pin == "SI":
            ranked.append((0, iterm))
        elif kind == "slice" and pin.startswith("scan_in"):
            ranked.append((0, iterm))
        elif kind == "flop" and pin == "D":
            ranked.append((1, iterm))
        elif kind == "other":
            ranked.append((2, iterm))
    if not ranked:
        return None, None
    best = min(rank for rank, _ in ranked)
    chosen = [iterm for rank, iterm in ranked if rank == best]
    if len(chosen) > 1:
        return "fork", chosen[0]
    return "pin", chosen[0]


def trace_chain(block, index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, [], "no scan_in port"
    net = bterm.getNet()
    visited = set()
    elements = []
    for _ in range(200000):
        kind, target = next_in_chain(net, visited)
        if kind is None:
            return None, elements, f"ends on net {net.getName()}"
        if kind == "fork":
            return None, elements, f"forks on net {net.getName()}"
        if kind == "port":
            return target.getName(), elements, ""
        inst = target.getInst()
        visited.add(inst.getName())
        if master_kind(inst.getMaster()) == "slice":
            pin = target.getMTerm().getName().replace("scan_in", "scan_out")
            out = inst.findITerm(pin)
            elements.append(f"{inst.getName()}/{pin}")
        else:
            out = single_output(inst)
            if master_kind(inst.getMaster()) in ("scan_flop", "flop"):
                elements.append(inst.getName())
        if out is None or out.getNet() is None:
            return None, elements, f"no single output from {inst.getName()}"
        net = out.getNet()
    return None, elements, "does not end"


def clock_root(inst):
    clock = inst.findITerm("clk" if master_kind(inst.getMaster()) == "slice" else "CLK")
    net = clock.getNet() if clock is not None else None
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        kind = master_kind(driver.getMaster())
        if kind == "repeater":
            source = [i for i in driver.getITerms() if i.getIoType() == "INPUT"]
        elif kind == "clock_gate":
            source = [driver.findITerm("CLK")]
        else:
            return None
        net = source[0].getNet() if len(source) == 1 and source[0] is not None else None
    return None


def check_chains(block, count):
    ins = [b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())]
    outs = [b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())]
    report(len(ins) == count and len(outs) == count, "chains_count",
           f"{len(ins)} scan_in and {len(outs)} scan_out ports, target {count}")
    on_chain = set()
    for index in range(count):
        end, elements, problem = trace_chain(block, index)
        expected = f"scan_out[{index}]"
        report(end == expected, f"chain_{index}", f"{len(elements)} elements, ends at {end or problem}")
        on_chain.update(elements)
        roots = {clock_root(block.findInst(name.split("/")[0])) for name in elements}
        wanted = "pclk" if count == TOP_CHAINS and index == APB_CHAIN else "clk"
        report(bool(elements) and roots == {wanted}, f"chain_{index}_domain",
               f"clock roots {sorted(map(str, roots))}, target {wanted}")
    flops = [i.getName() for i in block.getInsts() if master_kind(i.getMaster()) in ("scan_flop", "flop")]
    missing = [name for name in flops if name not in on_chain]
    report(bool(flops) and not missing, "chains_coverage",
           f"{len(flops) - len(missing)} of {len(flops)} flip-flops on a chain{first(missing)}")


# MACROS
def pin_side(inst):
    boxes = [placed(inst, box) for _, _, box in signal_pin_boxes(inst.getMaster())]
    bbox = box_of(inst.getBBox())
    sides = {
        "west": sum(1 for b in boxes if b[0] == bbox[0]),
        "east": sum(1 for b in boxes if b[2] == bbox[2]),
        "south": sum(1 for b in boxes if b[1] == bbox[1]),
        "north": sum(1 for b in boxes if b[3] == bbox[3]),
    }
    side = max(sides, key=sides.get)
    return side if sides[side] == len(boxes) and boxes else None


def facing_strip(inst, side, reach):
    x1, y1, x2, y2 = box_of(inst.getBBox())
    return {
        "west": (x1 - reach, y1, x1, y2),
        "east": (x2, y1, x2 + reach, y2),
        "south": (x1, y1 - reach, x2, y1),
        "north": (x1, y2, x2, y2 + reach),
    }[side]


def check_macro_faces(block, macros, item):
    # Every macro must face a free channel inside the core with its pin edge.
    core = box_of(block.getCoreArea())
    everything = [i for i in block.getInsts() if i.getMaster().isBlock()]
    reach = int(MACRO_CHANNEL_UM * DBU)
    faults = []
    for inst in macros:
        side = pin_side(inst)
        if side is None:
            faults.append(f"{inst.getName()} has pins on more than one edge")
            continue
        strip = facing_strip(inst, side, reach)
        blocked = [m.getName() for m in everything if m != inst and overlaps(strip, box_of(m.getBBox()))]
        inside = core[0] <= strip[0] and strip[2] <= core[2] and core[1] <= strip[1] and strip[3] <= core[3]
        print(f"     {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
              f"at ({um(inst.getBBox().xMin()):.3f}, {um(inst.getBBox().yMin()):.3f}) um, pins face {side}")
        if blocked:
            faults.append(f"{inst.getName()} faces {blocked[0]}")
        elif not inside:
            faults.append(f"{inst.getName()} faces the core edge")
    report(bool(macros) and not faults, item,
           f"{len(macros) - len(faults)} of {len(macros)} macros face a free {MACRO_CHANNEL_UM:.0f} um channel{first(faults)}")


def check_macros_fixed(block, macros, item):
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    pairs = [f"{a.getName()} and {b.getName()}" for n, a in enumerate(macros) for b in macros[n + 1:]
             if overlaps(box_of(a.getBBox()), box_of(b.getBBox()))]
    report(bool(macros) and not loose and not pairs, item,
           f"{len(loose)} not fixed, {len(pairs)} overlapping pairs{first(loose + pairs)}")


def utilization(block):
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    return core.dx() * core.dy(), cells, macros


# SLICE LEVEL
def check_slice(block):
    tech = TECH
    die = box_of(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    site_width, row_height = site_of(block)
    pitches = [pitch_of(tech, name) for name in GRID_LAYERS]

    # OUTLINE
    aspect = width / height
    report(abs(aspect - SLICE_ASPECT) <= SLICE_ASPECT_TOLERANCE, "outline_aspect",
           f"{um(width):.3f} x {um(height):.3f} um, {aspect:.3f}:1, target {SLICE_ASPECT} +- {SLICE_ASPECT_TOLERANCE}")
    width_step = lcm([site_width] + pitches)
    height_step = lcm([row_height] + pitches)
    report(width % width_step == 0 and die[0] == 0, "outline_width",
           f"{um(width):.3f} um is {width / width_step:.3f} steps of {um(width_step):.3f} um "
           f"(site and {', '.join(GRID_LAYERS)} pitches)")
    report(height % height_step == 0 and die[1] == 0, "outline_height",
           f"{um(height):.3f} um is {height / height_step:.3f} steps of {um(height_step):.3f} um "
           f"(row and {', '.join(GRID_LAYERS)} pitches)")

    core_area, cells, macros = utilization(block)
    percent = 100.0 * (cells + macros) / core_area
    report(abs(percent - SLICE_UTILIZATION_PCT) <= SLICE_UTILIZATION_TOLERANCE_PCT, "utilization",
           f"{percent:.1f}% cells, taps and macros over the core, target {SLICE_UTILIZATION_PCT:.0f} "
           f"+- {SLICE_UTILIZATION_TOLERANCE_PCT}")

    # PINS
    # Every signal pin and clk sit on the south edge, which faces the spine in R0.
    off_edge = []
    off_track = []
    centres = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            off_edge.append(f"{bterm.getName()} has no pin")
        for bpin in pins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shape = box_of(box)
                count += 1
                if shape[1] != die[1] or layer.getName() != SLICE_PIN_LAYER:
                    off_edge.append(f"{bterm.getName()} on {layer.getName()}")
                if not on_track(block.findTrackGrid(layer), layer, shape):
                    off_track.append(bterm.getName())
                centres.append((shape[0] + shape[2]) // 2)
    report(count > 0 and not off_edge, "pins_edge",
           f"{count - len(off_edge)} of {count} pins on the south edge on {SLICE_PIN_LAYER}{first(off_edge)}")
    report(count > 0 and not off_track, "pins_tracks",
           f"{count - len(off_track)} of {count} pins on this level's tracks{first(off_track)}")

    # A mirrored copy needs an origin on the site grid that puts every mirrored pin on a track.
    layer = tech.findLayer(SLICE_PIN_LAYER)
    origin, _, step = block.findTrackGrid(layer).getGridPatternX(0)
    residues = sorted({(die[2] - centre - origin) % step for centre in centres})
    shifts = [k * site_width for k in range(step) if len(residues) == 1 and (k * site_width + residues[0]) % step == 0]
    report(bool(shifts), "pins_mirror",
           (f"mirrored pins need an origin {um((step - residues[0]) % step) * 1000:.0f} nm above a multiple of "
            f"{um(step) * 1000:.0f} nm" if len(residues) == 1 else "mirrored pins fall on several track offsets")
           + (f", first site step at {um(shifts[0]):.3f} um" if shifts else ", which no site step meets"))

    clock = block.findBTerm("clk")
    boxes = [box_of(box) for bpin in clock.getBPins() for box in bpin.getBoxes()] if clock else []
    middle = (die[0] + die[2]) / 2
    offset = abs((boxes[0][0] + boxes[0][2]) / 2 - middle) if len(boxes) == 1 else None
    report(offset is not None and offset <= step, "pins_clk",
           f"clk {um(offset) * 1000:.0f} nm from the middle of the edge, limit {um(step) * 1000:.0f} nm"
           if offset is not None else "clk has no single pin")

    # MACROS
    # The data SRAMs and transpose banks stand upright in one row along the north edge.
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    found = {name: sum(1 for m in macros if m.getMaster().getName() == name) for name in SLICE_MACROS}
    report(found == SLICE_MACROS and len(macros) == sum(SLICE_MACROS.values()), "macros_count",
           ", ".join(f"{found[name]} of {count} {name}" for name, count in SLICE_MACROS.items())
           + f", {len(macros)} macros in all")
    turned = [f"{m.getName()} in {m.getOrient()}" for m in macros if m.getOrient() not in ("R0", "MY")]
    report(bool(macros) and not turned, "macros_orientation",
           f"{len(macros) - len(turned)} of {len(macros)} macros upright (R0 or MY){first(turned)}")
    core = box_of(block.getCoreArea())
    reach = pitch_of(tech, "M4")
    low = [f"{m.getName()} {um(core[3] - m.getBBox().yMax()):.3f} um down" for m in macros
           if not 0 <= core[3] - m.getBBox().yMax() < reach]
    report(bool(macros) and not low, "macros_row",
           f"{len(macros) - len(low)} of {len(macros)} macros within one M4 pitch of the north core edge{first(low)}")
    check_macros_fixed(block, macros, "macros_fixed")
    check_macro_faces(block, sorted(macros, key=lambda m: m.getBBox().xMin()), "macros_pins")

    check_layers(block, SLICE_TOP_LAYER, SLICE_TOP_LAYER)
    check_chains(block, SLICE_CHAINS)


# TOP LEVEL
def planned_origin(block, master, orients, axis, nominal, step):
    # First site or row step at or beyond the nominal origin at which every signal pin of the
    # master lies on a track in each of the orientations.
    start = -(-nominal // step) * step
    for k in range(400):
        position = start + k * step
        origin = (position, 0) if axis == "x" else (0, position)
        fits = True
        for orient in orients:
            for _, layer, box in signal_pin_boxes(master):
                vertical = layer.getDirection() == "VERTICAL"
                if vertical != (axis == "x"):
                    continue
                if not on_track(block.findTrackGrid(layer), layer, placed(master, box, origin, orient)):
                    fits = False
                    break
            if not fits:
                break
        if fits:
            return position
    return None


def check_top(block):
    die = box_of(block.getDieArea())
    site_width, row_height = site_of(block)
    slices = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "lsu_slice"}
    report(set(slices) == set(SLICE_PLACES), "slices", f"lsu_slice instances {sorted(slices)}")
    if set(slices) != set(SLICE_PLACES):
        return
    master = slices["u_slice0"].getMaster()
    width, height = master.getWidth(), master.getHeight()

    # SLICE ORIGINS
    east_x = planned_origin(block, master, ("MY", "R180"), "x", width + int(CHANNEL_UM * DBU), site_width)
    north_y = planned_origin(block, master, ("R0", "MY"), "y", height + int(SPINE_UM * DBU), row_height)
    if east_x is None or north_y is None:
        raise RuntimeError("no planned origin puts the slice pins on the top's tracks")
    for name, (orient, column, row) in sorted(SLICE_PLACES.items()):
        inst = slices[name]
        target = (east_x if column == "east" else die[0], north_y if row == "north" else die[1])
        box = box_of(inst.getBBox())
        ok = (inst.getOrient() == orient and (box[0], box[1]) == target
              and inst.getPlacementStatus() in ("FIRM", "LOCKED"))
        report(ok, f"place_{name}",
               f"{inst.getOrient()} at ({um(box[0]):.3f}, {um(box[1]):.3f}) um, {inst.getPlacementStatus()}, "
               f"planned {orient} at ({um(target[0]):.3f}, {um(target[1]):.3f}) um")
    boxes = {name: box_of(inst.getBBox()) for name, inst in slices.items()}
    spine_low = max(boxes["u_slice2"][3], boxes["u_slice3"][3])
    spine_high = min(boxes["u_slice0"][1], boxes["u_slice1"][1])
    channel_low = max(boxes["u_slice0"][2], boxes["u_slice2"][2])
    channel_high = min(boxes["u_slice1"][0], boxes["u_slice3"][0])
    spine = um(spine_high - spine_low)
    channel = um(channel_high - channel_low)
    report(SPINE_UM <= spine <= SPINE_UM + 1, "outline_spine", f"{spine:.3f} um between the rows, target {SPINE_UM:.0f}")
    report(CHANNEL_UM <= channel <= CHANNEL_MAX_UM, "outline_channel",
           f"{channel:.3f} um between the columns, target {CHANNEL_UM:.0f} to {CHANNEL_MAX_UM:.0f}")
    print(f"     die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")

    # SLICE PINS ON TRACKS
    for name, inst in sorted(slices.items()):
        box = box_of(inst.getBBox())
        count, off = pins_off_track(block, master, (box[0], box[1]), inst.getOrient())
        report(count > 0 and not off, f"tracks_{name}",
               f"{count - len(off)} of {count} pins on the top's tracks in {inst.getOrient()}{first(off)}")

    # KEEP-OUT
    target = (die[0] + KEEPOUT_X_FRACTION * (die[2] - die[0]), (spine_low + spine_high) / 2)
    tolerance = KEEPOUT_TOLERANCE_UM * DBU
    keepout = None
    for blockage in block.getBlockages():
        box = box_of(blockage.getBBox())
        size = (um(box[2] - box[0]), um(box[3] - box[1]))
        if (not blockage.isSoft() and abs((box[0] + box[2]) / 2 - target[0]) <= tolerance
                and abs((box[1] + box[3]) / 2 - target[1]) <= tolerance
                and all(KEEPOUT_UM <= s <= KEEPOUT_UM + 2 * KEEPOUT_TOLERANCE_UM for s in size)):
            keepout = box
    report(keepout is not None, "keepout_blockage",
           f"hard placement blockage centred at ({um(target[0]):.3f}, {um(target[1]):.3f}) um"
           + (f", found from ({um(keepout[0]):.3f}, {um(keepout[1]):.3f}) to ({um(keepout[2]):.3f}, {um(keepout[3]):.3f}) um"
              if keepout else ", none found"))
    if keepout is not None:
        layers = {f"M{n}" for n in range(1, level_number(TOP_TOP_LAYER) + 1)}
        covered = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            shape = box_of(box)
            if (box.getTechLayer() is not None and shape[0] <= keepout[0] and shape[1] <= keepout[1]
                    and shape[2] >= keepout[2] and shape[3] >= keepout[3]):
                covered.add(box.getTechLayer().getName())
        missing = sorted(layers - covered, key=level_number)
        report(not missing, "keepout_obstructions",
               f"routing blockages over it on {sorted(covered, key=level_number)}" + (f", missing {missing}" if missing else ""))
        cells = [i.getName() for i in block.getInsts() if i.isPlaced() and overlaps(keepout, box_of(i.getBBox()))]
        report(not cells, "keepout_cells", f"{len(cells)} instances overlap it{first(cells)}")
        rows = [r.getName() for r in block.getRows() if overlaps(keepout, box_of(r.getBBox()))]
        report(not rows, "keepout_rows", f"{len(rows)} rows cross it{first(rows)}")
        shapes = []
        for net in block.getNets():
            found = [name for name, box in special_shapes(net) if name in layers and overlaps(keepout, box)]
            if net.getWire() is not None:
                found += [name for name, box in wire_shapes(net.getWire()) if name in layers and overlaps(keepout, box)]
            shapes += [f"{net.getName()} on {name}" for name in found]
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                shapes += [f"pin {bterm.getName()}" for box in bpin.getBoxes()
                           if box.getTechLayer().getName() in layers and overlaps(keepout, box_of(box))]
        report(not shapes, "keepout_metal", f"{len(shapes)} shapes on M1 to {TOP_TOP_LAYER}{first(shapes)}")

    # PINS BY EDGE AND LAYER
    # Issue and return leave on the west edge and the line port on the east edge, on horizontal
    # layers and on M6 beside a slice. The rest use vertical layers on the south edge in the
    # channel, with clk on M7 at its middle.
    wrong_side = []
    wrong_layer = []
    clock_offset = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for prefix, s in EDGE_OF_PREFIX.items() if name.startswith(prefix)), "south")
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            wrong_side.append(f"{name} has no pin")
        for box in shapes:
            x1, y1, x2, y2 = box_of(box)
            layer = box.getTechLayer()
            where = f"{name} on {layer.getName()} at ({um(x1):.3f}, {um(y1):.3f})"
            if side == "west":
                on_side = x1 == die[0]
            elif side == "east":
                on_side = x2 == die[2]
            else:
                on_side = y1 == die[1] and channel_low <= x1 and x2 <= channel_high
            if not on_side:
                wrong_side.append(where)
            if side == "south":
                layer_ok = layer.getDirection() == "VERTICAL"
                if name == "clk":
                    layer_ok = layer.getName() == CLOCK_PIN_LAYER
                    clock_offset = abs((x1 + x2) / 2 - (channel_low + channel_high) / 2)
            else:
                layer_ok = layer.getDirection() == "HORIZONTAL"
                if not (spine_low <= y1 and y2 <= spine_high):
                    layer_ok = layer.getName() == SLICE_PIN_EDGE_LAYER
            if not layer_ok:
                wrong_layer.append(where)
    report(not wrong_side, "pins_sides", f"{len(wrong_side)} pins off their edge{first(wrong_side)}")
    report(not wrong_layer, "pins_layers", f"{len(wrong_layer)} pins on a wrong layer{first(wrong_layer)}")
    step = pitch_of(TECH, CLOCK_PIN_LAYER)
    report(clock_offset is not None and clock_offset <= step, "pins_clk",
           f"clk {um(clock_offset) * 1000:.0f} nm from the channel middle, limit {um(step) * 1000:.0f} nm"
           if clock_offset is not None else "clk has no pin on the south edge")

    # PORT REGISTERS
    # The spine registers under u_port<s> stand in front of slice s.
    for index in range(4):
        name = f"u_slice{index}"
        x1, y1, x2, y2 = boxes[name]
        if y1 > die[1]:
            band = (x1, y1 - int(PORT_BAND_UM * DBU), x2, y1)
        else:
            band = (x1, y2, x2, y2 + int(PORT_BAND_UM * DBU))
        members = [i for i in block.getInsts() if re.match(rf"u_port{index}[./]", i.getName())]
        outside = [i.getName() for i in members
                   if not band[0] <= (i.getBBox().xMin() + i.getBBox().xMax()) // 2 <= band[2]
                   or not band[1] <= (i.getBBox().yMin() + i.getBBox().yMax()) // 2 <= band[3]]
        report(bool(members) and not outside, f"place_u_port{index}",
               f"{len(members) - len(outside)} of {len(members)} cells within {PORT_BAND_UM:.0f} um of {name}{first(outside)}")

    # TAG SRAMS
    tags = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_64x28"]
    inside = [t for t in tags if spine_low <= t.getBBox().yMin() and t.getBBox().yMax() <= spine_high]
    report(len(tags) == 4 and len(inside) == 4, "macros_tags", f"{len(inside)} of {len(tags)} tag SRAMs in the spine")
    check_macros_fixed(block, tags, "macros_fixed")
    check_macro_faces(block, tags, "macros_pins")

    # SPINE UTILIZATION
    core_area, cells, macros = utilization(block)
    blocked = 0
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            x1, y1, x2, y2 = box_of(blockage.getBBox())
            blocked += (x2 - x1) * (y2 - y1)
    free = core_area - macros - blocked
    density = float(os.environ.get("PLACE_DENSITY", "nan"))
    percent = 100.0 * cells / free
    report(percent <= 100.0 * density, "utilization_spine",
           f"{percent:.1f}% of the free spine area, placement density {100.0 * density:.0f}%")

    check_layers(block, TOP_TOP_LAYER, TOP_SUPPLY_LAYER)
    check_chains(block, TOP_CHAINS)


def main():
    global DBU, TECH
    path = os.environ.get("CHECK_DB", "")
    if level not in ("pessac_lsu", "lsu_slice") or not os.path.isfile(path):
        raise RuntimeError(f"CHECK_LEVEL '{level}' or CHECK_DB '{path}' is not usable")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != level:
        raise RuntimeError(f"{path} holds no block named {level}")
    DBU = block.getDbUnitsPerMicron()
    TECH = database.getTech()
    print(f"checking {level} in {path}")
    if level == "pessac_lsu":
        check_top(block)
    else:
        check_slice(block)


try:
    main()
except Exception as error:
    report(False, "read", f"{type(error).__name__}: {error}")
print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "floorplan check passed")
sys.exit(1 if failures else 0)
