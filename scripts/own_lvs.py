#!/usr/bin/env python3
# Own LVS inputs of the top

import argparse
import collections
import os
import re
import sys

import klayout.db as db

# Layer numbers of the kit, with drawing, label and metal resistor datatypes
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
METAL_RESISTOR_MODELS = {"Metal1": "res_metal1", "Metal2": "res_metal2", "Metal3": "res_metal3",
                         "Metal4": "res_metal4", "Metal5": "res_metal5",
                         "TopMetal1": "res_topmetal1", "TopMetal2": "res_topmetal2"}
VIA_LAYERS = {"Metal1": (6, 19), "Metal2": (19, 29), "Metal3": (29, 49), "Metal4": (49, 66),
              "Metal5": (66, 125), "TopMetal1": (125, 133), "TopMetal2": (133,)}
DBU = 0.001
DRAWING = 0
LABEL = 25
RESISTOR_MARK = 29

# Pin stubs of a black box, in um
STUB_WIDTH = 0.2
STUB_BASE_LENGTH = 0.6
STUB_STEP = 0.002
STUB_TAIL = 0.2
STUB_CLEARANCE = 0.05
STUB_SLIDE_STEP = 0.4

# Gaps kept to the wiring above a macro. The narrower one is tried only where the wider one
# leaves no room: the partition's wires end 0.04 um short of the memories' 0.26 um address pins.
PARENT_GAPS = (0.05, 0.01)

SUPPLIES = {"VDD", "VSS", "VDDA", "VSSA"}


def fail(message):
    print(f"own lvs: {message}", file=sys.stderr)
    sys.exit(1)


# LEF macros: pins with their ports, each port a layer and its rectangles
def read_lef(path, macro_name):
    pins = collections.OrderedDict()
    uses = {}
    size = None
    in_macro = False
    pin = None
    port = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro_name
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "PORT" and pin:
                port = []
                pins[pin].append(port)
            elif words[0] == "LAYER" and port is not None:
                layer = words[1]
            elif words[0] == "RECT" and port is not None:
                left, bottom, right, top = (float(value) for value in words[1:5])
                port.append((layer, left, bottom, right, top))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    port = None
                elif words[1] == macro_name:
                    break
            elif words[0] == "END" and port is not None:
                port = None
            elif words[0] == "OBS":
                pin = None
                port = None
    if size is None:
        fail(f"macro {macro_name} not found in {path}")
    return size, pins, uses


# Stub from one side of a pin rectangle, as a resistor box and a tail box, centred on position
# along that side
def stub_boxes(rect, side, length, position):
    left, bottom, right, top = rect
    half = STUB_WIDTH / 2
    span = (position - half, position + half)
    if side == "north":
        resistor = (span[0], top, span[1], top + length)
        tail = (span[0], top + length, span[1], top + length + STUB_TAIL)
    elif side == "south":
        resistor = (span[0], bottom - length, span[1], bottom)
        tail = (span[0], bottom - length - STUB_TAIL, span[1], bottom - length)
    elif side == "east":
        resistor = (right, span[0], right + length, span[1])
        tail = (right + length, span[0], right + length + STUB_TAIL, span[1])
    else:
        resistor = (left - length, span[0], left, span[1])
        tail = (left - length - STUB_TAIL, span[0], left - length, span[1])
    return resistor, tail


# Stub positions along one side, from its middle outwards
def stub_positions(rect, side):
    low, high = (rect[0], rect[2]) if side in ("north", "south") else (rect[1], rect[3])
    middle = (low + high) / 2
    positions = [middle]
    step = STUB_SLIDE_STEP
    while middle - step - STUB_WIDTH / 2 >= low:
        positions += [middle + step, middle - step]
        step += STUB_SLIDE_STEP
    return positions


def overlaps(a, b, clearance):
    return (a[0] < b[2] + clearance and b[0] < a[2] + clearance
            and a[1] < b[3] + clearance and b[1] < a[3] + clearance)


def inside(box, size):
    return box[0] >= 0 and box[1] >= 0 and box[2] <= size[0] and box[3] <= size[1]


# First stub position, side by side, that keeps clear of the macro's other pins and stubs and
# stays at least gap away from the parent levels' shapes
def place_stub(rect, sides, length, size, taken, own, blocked, gap):
    for side in sides:
        for position in stub_positions(tuple(rect), side):
            resistor, tail = stub_boxes(tuple(rect), side, length, position)
            whole = (min(resistor[0], tail[0]), min(resistor[1], tail[1]),
                     max(resistor[2], tail[2]), max(resistor[3], tail[3]))
            if not inside(whole, size) or any(
                    overlaps(whole, other, STUB_CLEARANCE) for other in taken if other not in own):
                continue
            clear = db.DBox(*whole).enlarged(gap, gap).to_itype(DBU)
            if blocked is not None and next(blocked.each_touching(clear), None):
                continue
            return resistor, tail, whole
    return None


# Shapes of the levels above a macro that lie over it, in the macro's own coordinates, one box
# tree per metal layer. A stub must keep clear of them: where a wire or via pad of the parent
# touches a stub, the deck's hierarchical extraction forms that resistor in the parent, and
# the black box then misses a pin (the Via4 pads of the top's Metal5 stripes on the memories'
# VSS! stripes did exactly that).
def blocked_shapes(layout, top_name, macro, size, black_boxes):
    top = layout.cell(top_name)
    target = layout.cell(macro)
    skipped = [layout.cell(name).cell_index() for name in black_boxes if layout.has_cell(name)]
    trees = {name: db.Shapes() for name in METAL_LAYERS}
    sources = collections.defaultdict(list)
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.datatype == LABEL:
            continue
        for name, number in METAL_LAYERS.items():
            if info.layer == number or info.layer in VIA_LAYERS[name]:
                sources[name].append(info_index)

    placements = top.begin_instances_rec()
    placements.targets = [target.cell_index()]
    placements.unselect_cells(skipped)
    placements.select_cells([target.cell_index()])
    count = 0
    outline = db.DBox(0, 0, *size)
    while not placements.at_end():
        if placements.inst_cell().cell_index() == target.cell_index():
            placement = placements.dtrans() * placements.inst_dtrans()
            region = outline.transformed(placement).enlarged(1, 1)
            local = placement.inverted()
            for name, layers in sources.items():
                for layer in layers:
                    shapes = top.begin_shapes_rec_touching(layer, region)
                    shapes.unselect_cells(skipped)
                    while not shapes.at_end():
                        shape = shapes.shape()
                        if not shape.is_text():
                            box = shape.dbbox().transformed(shapes.dtrans()).transformed(local)
                            trees[name].insert(box.to_itype(DBU))
                            count += 1
                        shapes.next()
        placements.next()
    return trees, count


# Black box of one macro: every port becomes a pin with a metal resistor stub of its own length.
# The kit deck purges circuits without devices, and with them every pin of a bare black box, so
# each pin carries a device; its unique length also keeps pins from being taken as swappable.
def black_box(macro, lef_path, pin_order, blocked=None):
    size, pins, uses = read_lef(lef_path, macro)
    missing = [name for name in pin_order if name not in pins]
    extra = [name for name in pins if name not in pin_order]
    if missing or extra:
        fail(f"{macro}: LEF pins differ from the reference, missing {missing[:5]}, extra {extra[:5]}")

    taken = collections.defaultdict(list)
    for name in pin_order:
        for port in pins[name]:
            for layer, *rect in port:
                taken[layer].append(tuple(rect))

    terminals = []
    for name in pin_order:
        ports = pins[name]
        supply = uses.get(name) in ("POWER", "GROUND")
        if supply:
            shapes = [[shape] for port in ports for shape in port]
        elif len(ports) == 1:
            shapes = [ports[0]]
        else:
            fail(f"{macro}: signal pin {name} has {len(ports)} ports")
        for number, port in enumerate(shapes, start=1):
            layer, *rect = port[0]
            if any(shape[0] != layer for shape in port) or layer not in METAL_LAYERS:
                fail(f"{macro}: pin {name} on layer {layer}")
            label = f"{name}_{number}" if len(shapes) > 1 else name
            length = round(STUB_BASE_LENGTH + STUB_STEP * len(terminals), 3)
            distances = {"west": rect[0], "south": rect[1],
                         "east": size[0] - rect[2], "north": size[1] - rect[3]}
            inward = {"west": "east", "east": "west", "south": "north", "north": "south"}
            sides = [inward[min(distances, key=distances.get)]]
            sides += [side for side in ("north", "south", "east", "west") if side not in sides]
            own = [tuple(shape[1:]) for shape in port]
            found = None
            for gap in PARENT_GAPS:
                found = place_stub(rect, sides, length, size, taken[layer], own,
                                   blocked[layer] if blocked else None, gap)
                if found:
                    break
            if not found:
                fail(f"{macro}: no room for the stub of pin {name}")
            resistor, tail, whole = found
            taken[layer].append(whole)
            terminals.append({"pin": name, "label": label, "layer": layer, "rects": own,
                              "resistor": resistor, "tail": tail, "length": length})
    return size, terminals


def write_black_box_layout(layout, cell, terminals):
    for terminal in terminals:
        number = METAL_LAYERS[terminal["layer"]]
        drawing = layout.layer(number, DRAWING)
        label = layout.layer(number, LABEL)
        mark = layout.layer(number, RESISTOR_MARK)
        for box in terminal["rects"] + [terminal["resistor"], terminal["tail"]]:
            cell.shapes(drawing).insert(db.DBox(*box))
        cell.shapes(mark).insert(db.DBox(*terminal["resistor"]))
        left, bottom, right, top = terminal["rects"][0]
        cell.shapes(label).insert(db.DText(terminal["label"], (left + right) / 2, (bottom + top) / 2))


# Flatten the router's via cells and the fill cells into their parents. As cells, the 499,000
# vias of the top and its 36,000 fill cells become device-less subcircuits of the layout netlist,
# and the deck's purge of those then runs for far longer than the extraction itself. Labels of
# the fill cells stay behind, and the netlist leaves the fill cells out.
def is_fill(name):
    return name.startswith("sg13g2_fill_")


def flatten_vias(layout, parents):
    vias = {cell.cell_index(): cell for cell in layout.each_cell()
            if cell.name.startswith("VIA_") or is_fill(cell.name)}
    layers = {index: [layer for layer in layout.layer_indexes()
                      if not cell.shapes(layer).is_empty() and layout.get_info(layer).datatype != LABEL]
              for index, cell in vias.items()}
    count = 0
    layout.start_changes()
    for name in parents:
        cell = layout.cell(name)
        kept = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            if array.cell_index not in vias:
                kept.append(array)
                continue
            via = vias[array.cell_index]
            for trans in array.each_cplx_trans():
                for layer in layers[array.cell_index]:
                    cell.shapes(layer).insert(via.shapes(layer), trans)
                count += 1
        cell.clear_insts()
        for array in kept:
            cell.insert(array)
    layout.end_changes()
    unused = [index for index in vias if not layout.cell(index).parent_cells()]
    if unused:
        layout.delete_cells(unused)
    return count


def black_box_subckt(macro, terminals):
    lines = [f".SUBCKT {macro} " + " ".join(terminal["label"] for terminal in terminals)]
    for number, terminal in enumerate(terminals, start=1):
        model = METAL_RESISTOR_MODELS[terminal["layer"]]
        lines.append(f"R{number} {terminal['label']} stub{number} {model} "
                     f"w={STUB_WIDTH}u l={terminal['length']}u")
    lines.append(".ENDS")
    return lines


# Structural Verilog: modules with ports, bus ranges and cell instances by named connection
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_verilog(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        kind, value = stream[position]
        if expected is not None and value != expected:
            fail(f"{path}: expected '{expected}', found '{value}'")
        position += 1
        return value

    def bus_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if stream[position][0] == "number":
            fail(f"{path}: constant {take()} in a connection")
        name = take()
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [("bit", name, index) for index in range(msb, lsb + step, step)]
            take("]")
            return [("bit", name, msb)]
        return [("whole", name)]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                word = take()
                if word != ",":
                    module.ports.append(word)
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = bus_range() if peek() == "[" else None
                while True:
                    name = take()
                    if word != "wire":
                        module.directions[name] = word
                    if width:
                        module.ranges[name] = width
                    if take() == ";":
                        break
            elif word == "assign":
                fail(f"{path}: assign statements are not supported")
            else:
                cell = word
                instance = take()
                connections = {}
                take("(")
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression()
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, instance, connections))
        take("endmodule")
    return modules


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, bits):
    names = []
    for bit in bits:
        if bit[0] == "bit":
            names.append(f"{bit[1]}[{bit[2]}]")
        else:
            names += port_bits(module, bit[1])
    return names


# Pin lists of the kit's subcircuits, in CDL order
def read_cdl_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as cdl:
            text = cdl.read().replace("\n+", " ")
        for match in re.finditer(r"^\.SUBCKT\s+(\S+)\s+([^\n]*)", text, flags=re.M | re.I):
            pins[match.group(1)] = match.group(2).split()
    return pins


def cdl_to_verilog_name(name):
    return re.sub(r"<(\d+)>$", r"[\1]", name)


class SpiceWriter:
    def __init__(self):
        self.lines = []
        self.used = {}
        self.folded = collections.defaultdict(set)
        self.floating = 0

    # SPICE names are case-blind in the kit's reader, so nets that differ only in case are renamed
    def net(self, scope, name):
        key = (scope, name)
        if key in self.used:
            return self.used[key]
        spice = re.sub(r"[^A-Za-z0-9_\[\].<>!]", "_", name)
        while spice.lower() in self.folded[scope]:
            spice += "_"
        self.folded[scope].add(spice.lower())
        self.used[key] = spice
        return spice

    def open_net(self, scope):
        self.floating += 1
        return self.net(scope, f"open{self.floating}")


def subckt_lines(writer, module, pin_lists, supplies, supply_map):
    scope = module.name
    port_names = []
    for port in module.ports:
        port_names += port_bits(module, port)
    header = [writer.net(scope, name) for name in port_names] + list(supplies)
    writer.lines.append(f".SUBCKT {module.name} " + " ".join(header))
    for cell, instance, connections in module.instances:
        if is_fill(cell):
            continue
        if cell not in pin_lists:
            fail(f"{module.name}: no subcircuit for cell {cell} of {instance}")
        bits_by_pin = {}
        for pin, bits in connections.items():
            bits_by_pin[pin] = expand(module, bits)
        nets = []
        used_pins = set()
        for pin in pin_lists[cell]:
            verilog_pin = cdl_to_verilog_name(pin)
            bus = re.sub(r"\[\d+\]$", "", verilog_pin)
            if pin in supply_map.get(cell, {}):
                nets.append(supply_map[cell][pin])
                continue
            if verilog_pin in bits_by_pin:
                names = bits_by_pin[verilog_pin]
                if len(names) != 1:
                    fail(f"{instance}.{verilog_pin}: {len(names)} bits on a scalar pin")
                nets.append(writer.net(scope, names[0]))
                used_pins.add(verilog_pin)
            elif bus in bits_by_pin and verilog_pin != bus:
                indices = [int(re.search(r"\[(\d+)\]$", cdl_to_verilog_name(name)).group(1))
                           for name in pin_lists[cell]
                           if re.sub(r"\[\d+\]$", "", cdl_to_verilog_name(name)) == bus]
                names = bits_by_pin[bus]
                used_pins.add(bus)
                if len(names) == 0:
                    nets.append(writer.open_net(scope))
                    continue
                if len(names) != len(indices) or sorted(indices) != list(range(len(indices))):
                    fail(f"{instance}.{bus}: {len(names)} bits on pin bits {sorted(indices)[:4]}")
                index = int(re.search(r"\[(\d+)\]$", verilog_pin).group(1))
                nets.append(writer.net(scope, names[len(names) - 1 - index]))
            else:
                nets.append(writer.open_net(scope))
        unknown = set(bits_by_pin) - used_pins
        unknown = {pin for pin in unknown if bits_by_pin[pin]}
        if unknown:
            fail(f"{instance} ({cell}): pins {sorted(unknown)[:5]} not in its subcircuit")
        writer.lines.append(f"X{re.sub(r'[^A-Za-z0-9_.]', '_', instance)} " + " ".join(nets) + f" {cell}")
    writer.lines.append(".ENDS")


# Mismatches from the deck's database, a few lines of each kind, and what was compared
def report(path, limit, top_name):
    lvs = db.LayoutVsSchematic()
    lvs.read(path)
    cross = lvs.xref()
    if cross is None:
        fail(f"{path} holds no comparison")
    good = (db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning)
    kinds = ("net", "pin", "device", "subcircuit")
    circuits = 0
    bad = 0
    totals = collections.Counter()
    for pair in cross.each_circuit_pair():
        circuits += 1
        layout, schematic = pair.first(), pair.second()
        items = {"net": cross.each_net_pair(pair), "pin": cross.each_pin_pair(pair),
                 "device": cross.each_device_pair(pair), "subcircuit": cross.each_subcircuit_pair(pair)}
        matched = collections.Counter()
        failed = collections.defaultdict(list)
        for kind in kinds:
            for item in items[kind]:
                if item.status() in good:
                    matched[kind] += 1
                else:
                    first = item.first().expanded_name() if item.first() else "-"
                    second = item.second().expanded_name() if item.second() else "-"
                    failed[kind].append(f"  {kind} {first} / {second}: {item.status()}")
        totals.update(matched)
        name = layout.name if layout else schematic.name
        if name == top_name:
            print(f"own lvs: top {name}: {pair.status()}, matched " +
                  ", ".join(f"{matched[kind]} {kind}s" for kind in kinds))

            # List top pins paired under another name, which the deck's strict port mode fails
            for item in cross.each_pin_pair(pair):
                if item.first() and item.second() and item.first().name().upper() != item.second().name().upper():
                    print(f"  pin {item.first().name()} / {item.second().name()}: paired under another name")
        if pair.status() in good:
            continue
        bad += 1
        print(f"circuit {layout.name if layout else '-'} / {schematic.name if schematic else '-'}: "
              f"{pair.status()}")
        for kind in kinds:
            for line in failed[kind][:limit]:
                print(line)
            if len(failed[kind]) > limit:
                print(f"  ... {len(failed[kind]) - limit} more {kind} mismatches")
    print(f"own lvs: {circuits} circuit pairs, {bad} not matched, matched in all " +
          ", ".join(f"{totals[kind]} {kind}s" for kind in kinds))


def main():
    parser = argparse.ArgumentParser(description="Black-box layout and SPICE netlist for the kit's LVS deck")
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("report", help="list the mismatches of an LVS database")
    summary.add_argument("lvsdb")
    summary.add_argument("--limit", type=int, default=8)
    summary.add_argument("--top", default="sigchk_top")
    prepare = commands.add_parser("prepare", help="write the black-boxed GDS and the SPICE netlist")
    prepare.add_argument("--gds", required=True)
    prepare.add_argument("--gds-out", required=True)
    prepare.add_argument("--top-netlist", required=True)
    prepare.add_argument("--partition-netlist", required=True)
    prepare.add_argument("--netlist-out", required=True)
    prepare.add_argument("--cell-cdl", required=True)
    prepare.add_argument("--sram-dir", required=True)
    prepare.add_argument("--pll-lef", required=True)
    prepare.add_argument("--partition-lef", required=True)
    prepare.add_argument("--partition-black-box", action="store_true")
    args = parser.parse_args()
    if args.command == "report":
        report(args.lvsdb, args.limit, args.top)
        return

    # Read both levels
    top_modules = read_verilog(args.top_netlist)
    partition_modules = read_verilog(args.partition_netlist)
    top = top_modules["sigchk_top"]
    partition = partition_modules["sigchk_cam"]
    levels = (top,) if args.partition_black_box else (top, partition)
    srams = sorted({cell for module in levels for cell, _, _ in module.instances
                    if cell.startswith("RM_IHPSG13_")})
    print(f"own lvs: top {len(top.instances)} instances, partition {len(partition.instances)}, "
          f"memories {', '.join(srams)}")

    # Take cell and memory pin orders from the kit's CDL
    cell_pins = read_cdl_pins([args.cell_cdl])
    sram_pins = read_cdl_pins([f"{args.sram_dir}/cdl/{sram}.cdl" for sram in srams])

    # Build the black boxes
    layout = db.Layout()
    layout.read(args.gds)
    boxes = [(sram, f"{args.sram_dir}/lef/{sram}.lef",
              [cdl_to_verilog_name(pin) for pin in sram_pins[sram]]) for sram in srams]
    pll_size, pll_pins, _ = read_lef(args.pll_lef, "pll130")
    boxes.append(("pll130", args.pll_lef, list(pll_pins)))
    if args.partition_black_box:
        partition_order = []
        for port in partition.ports:
            partition_order += port_bits(partition, port)
        boxes.append(("sigchk_cam", args.partition_lef, partition_order + ["VDD", "VSS"]))

    pin_lists = dict(cell_pins)
    supply_map = {}
    spice = ["* sigchk_top against the kit's LVS deck, black boxes with pin stubs",
             f".INCLUDE '{os.path.realpath(args.cell_cdl)}'"]
    # Empty every black box first, so that the search for shapes over them stays out of the
    # memories' own layout
    black_box_names = [macro for macro, _, _ in boxes]
    for macro in black_box_names:
        if not layout.has_cell(macro):
            fail(f"cell {macro} is not in {args.gds}")
        layout.cell(macro).prune_subcells()
        layout.cell(macro).clear()
    for macro, lef_path, order in boxes:
        outline = read_lef(lef_path, macro)[0]
        blocked, count = blocked_shapes(layout, "sigchk_top", macro, outline, black_box_names)
        print(f"own lvs: {count} shapes of the levels above lie over {macro}")
        size, terminals = black_box(macro, lef_path, order, blocked)
        write_black_box_layout(layout, layout.cell(macro), terminals)
        spice += black_box_subckt(macro, terminals)
        pin_lists[macro] = [terminal["label"] for terminal in terminals]
        supply_map[macro] = {}
        for terminal in terminals:
            if terminal["pin"] in ("VDD!", "VDDARRAY!", "VDD"):
                supply_map[macro][terminal["label"]] = "VDD"
            elif terminal["pin"] in ("VSS!", "VSS"):
                supply_map[macro][terminal["label"]] = "VSS"
            elif terminal["pin"] in ("VDDA", "VSSA"):
                supply_map[macro][terminal["label"]] = terminal["pin"]
        print(f"own lvs: black box {macro}, {len(terminals)} pins from {lef_path}")
    for cell in cell_pins:
        supply_map[cell] = {"VDD": "VDD", "VSS": "VSS"}

    # Write the partition, then the top
    writer = SpiceWriter()
    if not args.partition_black_box:
        subckt_lines(writer, partition, pin_lists, ["VDD", "VSS"], supply_map)
        partition_pins = []
        for port in partition.ports:
            partition_pins += port_bits(partition, port)
        pin_lists["sigchk_cam"] = partition_pins + ["VDD", "VSS"]
        supply_map["sigchk_cam"] = {"VDD": "VDD", "VSS": "VSS"}
    subckt_lines(writer, top, pin_lists, ["VDD", "VSS", "VDDA", "VSSA"], supply_map)
    with open(args.netlist_out, "w") as out:
        out.write("\n".join(spice + writer.lines) + "\n")

    parents = ["sigchk_top"] if args.partition_black_box else ["sigchk_top", "sigchk_cam"]
    print(f"own lvs: flattened {flatten_vias(layout, parents)} via and fill cells into {', '.join(parents)}")
    layout.write(args.gds_out)
    print(f"own lvs: wrote {args.netlist_out} and {args.gds_out}")


if __name__ == "__main__":
    main()
