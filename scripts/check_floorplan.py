import os
import re
import sys

import odb

# tile utilization, judged on the routed tile by scripts/check_targets.py
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE_PCT = 4.0
CHANNEL_MAX_UM = 12.0
PIN_CHANNEL_UM = (8.0, 10.0)
CENTRE_SPAN_UM = 100.0
# M4's spacing to a wide shape (the kit's tech LEF, SPACINGTABLE of M4): a macro's pin on
# M4 near its edge must keep it from the obstruction of the macro beside it
MACRO_CLEARANCE_UM = 0.072
TILE_COUNT = 8
SOUTH_PREFIXES = ("edge_", "ring_", "scan_", "clk", "rst_n", "test_mode")
NORTH_PREFIXES = ("node_",)
SCAN_TIE_NET = "scan_si_low"

failures = []
open_items = []


def stop(message, status=1):
    print(message)
    sys.stdout.flush()
    os._exit(status)


def report(item, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {item}: {detail}")
    if not passed:
        failures.append(item)


def settings(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def limit_layer(path):
    with open(path) as text:
        match = re.search(r'^top_layer\s*=\s*"(\w+)"', text.read(), re.MULTILINE)
    return match.group(1) if match else None


def load(path):
    if not os.path.isfile(path):
        stop(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"check_floorplan: {path} holds no block")
    return db, block


def plain(name):
    return name.replace("\\", "")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def master_area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def arguments():
    args = {"--top": "build/mpe/place.odb", "--tile": "build/mpe_tile/place.odb", "--chains-pending": False,
            "--top-floorplan": False}
    items = sys.argv[1:]
    while items:
        item = items.pop(0)
        if item in ("--chains-pending", "--top-floorplan"):
            args[item] = True
        elif item in args and items:
            args[item] = items.pop(0)
        else:
            stop(f"check_floorplan: unknown argument {item}; usage: openroad -python "
                 "scripts/check_floorplan.py [--top ODB] [--tile ODB] [--chains-pending] [--top-floorplan]")
    return args


def check_tile(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = [i for i in block.getInsts()
             if i.getMaster().getType().startswith("CORE") and i.getMaster().getType() != "CORE_SPACER"]
    unplaced = [i for i in cells if not i.isPlaced()]
    report("tile placed", not unplaced, f"{len(cells)} cells, {len(unplaced)} unplaced")

    # pins: the bus on the west and east edges, each bit level with its partner, the rest on the spine edge
    die = box_um(block, block.getDieArea())
    misplaced = []
    levels = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{name} unplaced")
            continue
        box = box_um(block, pins[0].getBBox())
        side = ("west" if box[0] <= die[0] + 0.001 else "east" if box[2] >= die[2] - 0.001
                else "south" if box[1] <= die[1] + 0.001 else "north" if box[3] >= die[3] - 0.001 else "inside")
        bus = re.match(r"bcast_(in|out)\[(\d+)\]$", name)
        want = ("west" if bus.group(1) == "in" else "east") if bus else "north"
        if side != want:
            misplaced.append(f"{name} {side}")
        if bus:
            levels.setdefault(int(bus.group(2)), set()).add(round((box[1] + box[3]) / 2, 3))
    uneven = [bit for bit, ys in levels.items() if len(ys) != 1]
    report("tile pin sides", not misplaced and not uneven,
           "bcast_in west, bcast_out east, each bit level with its partner, the rest north"
           if not misplaced and not uneven else f"{misplaced[:4]} {uneven[:4]}")


def check_top(db, block, top_settings, floorplan_only):
    die = box_um(block, block.getDieArea())
    centre_x = (die[0] + die[2]) / 2
    macros = {plain(i.getName()): i for i in block.getInsts() if i.getMaster().isBlock()}
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}

    # tiles: two rows of four, the north row mirrored
    tiles = []
    for index in range(TILE_COUNT):
        name = f"g_tile[{index}].u_tile"
        if name not in macros:
            report("tiles", False, f"no {name}")
            return
        tiles.append(name)
    wrong = [f"{name} {macros[name].getOrient()}" for index, name in enumerate(tiles)
             if macros[name].getOrient() != ("R0" if index < 4 else "MX")]
    report("tile orientation", not wrong, "south row R0, north row MX" if not wrong else ", ".join(wrong))
    order = []
    for row in range(2):
        row_tiles = [boxes[tiles[4 * row + column]] for column in range(4)]
        if any(b[0] >= a[0] for a, b in zip(row_tiles[1:], row_tiles)):
            order.append(f"row {row} not in column order")
        if row and min(b[1] for b in row_tiles) <= max(b[3] for b in [boxes[t] for t in tiles[:4]]):
            order.append("north row not above the south row")
    report("tile order", not order, "g_tile[t] in column t%4, row t/4" if not order else "; ".join(order))
    gaps = [boxes[tiles[i + 1]][0] - boxes[tiles[i]][2] for i in (0, 1, 2, 4, 5, 6)]
    report("tile channels", all(0 < g <= CHANNEL_MAX_UM for g in gaps),
           f"{min(gaps):.2f} to {max(gaps):.2f} um (at most {CHANNEL_MAX_UM:.0f})")

    # srams: facing pairs about a pin channel, the coefficient store alone at the centre
    srams = {n: b for n, b in boxes.items() if not n.startswith("g_tile[")}
    problems = []
    for name, box in srams.items():
        orient = macros[name].getOrient()
        if name.startswith("u_coeff_store."):
            if abs((box[0] + box[2]) / 2 - centre_x) > CENTRE_SPAN_UM / 4:
                problems.append(f"{name} is off the centre")
            continue
        if orient not in ("R0", "MY"):
            problems.append(f"{name} {orient}")
            continue
        partners = []
        for other, other_box in srams.items():
            if other == name or macros[other].getOrient() == orient or other.startswith("u_coeff_store."):
                continue
            gap = other_box[0] - box[2] if orient == "MY" else box[0] - other_box[2]
            if PIN_CHANNEL_UM[0] - 0.1 <= gap <= PIN_CHANNEL_UM[1] + 0.1 and other_box[1] < box[3] and box[1] < other_box[3]:
                partners.append(other)
        if not partners:
            problems.append(f"{name} ({orient}) faces no macro across an {PIN_CHANNEL_UM[0]:.0f} to {PIN_CHANNEL_UM[1]:.0f} um pin channel")
    report("sram pairs", not problems, f"{len(srams)} srams, pins facing in pairs" if not problems else "; ".join(problems))

    # every queue is next to the tile that reads it
    far = []
    for index in range(TILE_COUNT):
        name = f"g_queue[{index}].u_queue.u_sram.u_macro"
        if name not in boxes:
            far.append(f"no {name}")
            continue
        queue = boxes[name]

        def distance(tile):
            box = boxes[tile]
            dx = max(box[0] - queue[2], queue[0] - box[2], 0)
            dy = max(box[1] - queue[3], queue[1] - box[3], 0)
            return (dx * dx + dy * dy) ** 0.5

        nearest = min(tiles, key=distance)
        if nearest != tiles[index]:
            far.append(f"{name} is nearest {nearest}")
    report("queues by their tiles", not far, "each queue nearest the tile it feeds" if not far else "; ".join(far))

    # keep-outs: no row and no standard cell within the halo of a macro
    halo_x, halo_y = (float(v) for v in top_settings["macro_halo"].split())
    bloated = {n: (b[0] - halo_x + 0.001, b[1] - halo_y + 0.001, b[2] + halo_x - 0.001, b[3] + halo_y - 0.001)
               for n, b in boxes.items()}
    rows_in = sum(1 for row in block.getRows()
                  if any(overlaps(box_um(block, row.getBBox()), b) for b in bloated.values()))
    cells = [i for i in block.getInsts()
             if i.getMaster().getType().startswith("CORE") and i.getMaster().getType() != "CORE_SPACER"]
    cells_in = sum(1 for i in cells if any(overlaps(box_um(block, i.getBBox()), b) for b in bloated.values()))
    report("macro keep-outs", rows_in == 0 and cells_in == 0,
           f"halo {halo_x} x {halo_y} um: {rows_in} rows and {cells_in} cells inside")
    def clearance(a, b):
        return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])

    close = [f"{a} and {b} {clearance(boxes[a], boxes[b]):.3f} um" for a in boxes for b in boxes
             if a < b and clearance(boxes[a], boxes[b]) < MACRO_CLEARANCE_UM]
    report("macro clearance", not close, f"every pair at least {MACRO_CLEARANCE_UM} um apart"
           if not close else f"{len(close)} pairs closer: " + "; ".join(close[:3]))
    grid = db.getTech().getManufacturingGrid()
    off_grid = [n for n, i in macros.items() if any(v % grid for v in i.getOrigin())]
    report("macro grid", not off_grid, "all on the manufacturing grid" if not off_grid else ", ".join(off_grid))

    if floorplan_only:
        print("note  top placement, bus edge columns and pin sides: judged on the placed top alone "
              "(make check-floorplan-mpe)")
        return tiles

    # placement
    unplaced = [i for i in block.getInsts() if not i.isPlaced()]
    report("placed", not unplaced, f"{len(cells)} cells, {len(unplaced)} unplaced")

    # bus registers in the edge columns
    edge = float(top_settings["edge_column"])
    core = box_um(block, block.getCoreArea())
    strays = []
    for unit, low, high in (("u_bcast_west.", core[0], core[0] + edge), ("u_bcast_east.", core[2] - edge, core[2])):
        members = [i for i in cells if plain(i.getName()).startswith(unit)]
        if not members:
            strays.append(f"no cells under {unit[:-1]}")
        strays += [plain(i.getName()) for i in members
                   if not (low <= box_um(block, i.getBBox())[0] and box_um(block, i.getBBox())[2] <= high)]
    report("bus edge columns", not strays,
           f"u_bcast_west and u_bcast_east within {edge:.0f} um of their edges" if not strays else f"{len(strays)} out: {strays[:3]}")

    # pins by side
    south_row = (min(boxes[t][1] for t in tiles[:4]), max(boxes[t][3] for t in tiles[:4]))
    north_row = (min(boxes[t][1] for t in tiles[4:]), max(boxes[t][3] for t in tiles[4:]))
    misplaced = []
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            misplaced.append(f"{name} unplaced")
            continue
        box = box_um(block, pins[0].getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        side = ("west" if box[0] <= die[0] + 0.001 else "east" if box[2] >= die[2] - 0.001
                else "south" if box[1] <= die[1] + 0.001 else "north" if box[3] >= die[3] - 0.001 else "inside")
        bus = re.match(r"bcast_(in|out)\[(\d+)\]$", name)
        if bus:
            want = "west" if bus.group(1) == "in" else "east"
            span = south_row if int(bus.group(2)) < 256 else north_row
            if side != want or not span[0] <= y <= span[1]:
                misplaced.append(f"{name} {side} at y {y:.2f}")
        elif name.startswith(SOUTH_PREFIXES):
            if side != "south" or abs(x - centre_x) > CENTRE_SPAN_UM:
                misplaced.append(f"{name} {side} at x {x:.2f}")
        elif name.startswith(NORTH_PREFIXES):
            if side != "north" or abs(x - centre_x) > CENTRE_SPAN_UM:
                misplaced.append(f"{name} {side} at x {x:.2f}")
        else:
            misplaced.append(f"{name} has no assigned side")
        sides[side] = sides.get(side, 0) + 1
    report("pin sides", not misplaced,
           ", ".join(f"{count} {side}" for side, count in sorted(sides.items())) if not misplaced
           else f"{len(misplaced)} misplaced: {misplaced[:4]}")
    return tiles


def check_layers(top_db, top_block, tile_block, top_settings, tile_settings):
    tech = top_db.getTech()
    tile_max = tile_settings.get("max_layer")
    top_max = top_settings.get("max_layer")
    limits = {"tile": limit_layer("signoff/mpe_tile.limits.toml"), "top": limit_layer("signoff/mpe.limits.toml")}
    report("routing layer settings", tile_max == limits["tile"] and top_max == limits["top"],
           f"tile flow {tile_max} (limit {limits['tile']}), top flow {top_max} (limit {limits['top']})")
    tile_level = tech.findLayer(limits["tile"]).getRoutingLevel()
    top_level = tech.findLayer(limits["top"]).getRoutingLevel()

    master = top_db.findMaster("mpe_tile")
    high = set()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer and layer.getRoutingLevel() > tile_level:
                    high.add(f"{mterm.getName()} on {layer.getName()}")
    for shape in master.getObstructions():
        layer = shape.getTechLayer()
        if layer and layer.getRoutingLevel() > tile_level:
            high.add(f"obstruction on {layer.getName()}")
    report("tile abstract layers", not high, f"pins and obstructions up to {limits['tile']}" if not high else sorted(high)[:4])

    high = []
    for bterm in top_block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    high.append(bterm.getName())
    report("top pin layers", not high, f"signal pins up to {limits['top']}" if not high else high[:4])

    for name, block, level in (("tile", tile_block, tile_level), ("top", top_block, top_level)):
        routed = 0
        above = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            routed += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > level:
                    above.add(plain(net.getName()))
        if routed:
            report(f"{name} signal wiring", not above, f"{routed} routed nets, {len(above)} above the top layer")
        else:
            print(f"note  {name} signal wiring: not routed yet, pins and abstract checked instead")


# the port whose clock reaches a net through buffers, inverters and clock gates
def clock_root(net, cache):
    seen = []
    while net is not None:
        key = net.getName()
        if key in cache:
            root = cache[key]
            break
        seen.append(key)
        ports = [bt.getName() for bt in net.getBTerms() if bt.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            root = None
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if master.startswith(("BUF", "INV", "CKINV", "HB")) else None
        if pin is None or inst.findITerm(pin) is None:
            root = None
            break
        net = inst.findITerm(pin).getNet()
    else:
        root = None
    for key in seen:
        cache[key] = root
    return root


# scan inputs, and the chain's output port, that a net reaches through buffers and inverters
def scan_targets(net, index):
    found = []
    nets = [net]
    visited = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        found += [bt for bt in net.getBTerms() if bt.getName() == f"scan_out[{index}]"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
                found.append(iterm)
            elif master.startswith(("BUF", "INV", "HB")):
                nets.append(inst.findITerm("Y").getNet())
    return found


def check_chains(block, pending):
    tie = block.findNet(SCAN_TIE_NET)
    tied = [it for it in tie.getITerms() if it.getMTerm().getName() == "SI"] if tie else []
    if tied:
        detail = f"NOT CHECKED, the chains are not stitched ({len(tied)} scan inputs still on {SCAN_TIE_NET})"
        print(f"{'open' if pending else 'FAIL'}  scan chains: {detail}")
        if pending:
            open_items.append("scan chains")
        else:
            failures.append("scan chains")
        return
    starts = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if match:
            starts[int(match.group(1))] = bterm
    problems = []
    on_chain = set()
    clocks = {}
    for index, bterm in sorted(starts.items()):
        want_clock = "ring_clk" if index == 16 else "clk"
        net = bterm.getNet()
        tiles_passed = 0
        steps = 0
        while True:
            targets = scan_targets(net, index)
            if len(targets) != 1:
                problems.append(f"chain {index} has {len(targets)} successors after {steps} cells")
                break
            if isinstance(targets[0], odb.dbBTerm):
                break
            inst = targets[0].getInst()
            steps += 1
            if inst.getMaster().isBlock():
                tiles_passed += 1
                out = inst.findITerm(targets[0].getMTerm().getName().replace("scan_in", "scan_out"))
            else:
                if inst.getName() in on_chain:
                    problems.append(f"chain {index} meets {plain(inst.getName())} a second time")
                    break
                on_chain.add(inst.getName())
                root = clock_root(inst.findITerm("CLK").getNet(), clocks)
                if root != want_clock:
                    problems.append(f"chain {index} holds {plain(inst.getName())} on {root}")
                out = inst.findITerm("QN")
            net = out.getNet() if out else None
            if net is None:
                problems.append(f"chain {index} ends at {plain(inst.getName())}")
                break
        if index < 16 and tiles_passed != 1:
            problems.append(f"chain {index} passes {tiles_passed} tile chains")
        if index == 16 and tiles_passed:
            problems.append("chain 16 passes a tile chain")
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    missed = [plain(i.getName()) for i in flops if i.getName() not in on_chain]
    if missed:
        problems.append(f"{len(missed)} flops on no chain")
    report("scan chains", len(starts) == 17 and not problems,
           f"{len(starts)} chains through {len(on_chain)} of {len(flops)} top flops" if not problems
           else "; ".join(problems[:4]))


def main():
    args = arguments()
    top_settings = settings("flow/mpe/setup.tcl")
    tile_settings = settings("flow/mpe_tile/setup.tcl")
    tile_db, tile_block = load(args["--tile"])
    top_db, top_block = load(args["--top"])
    check_tile(tile_block)
    check_top(top_db, top_block, top_settings, args["--top-floorplan"])
    check_layers(top_db, top_block, tile_block, top_settings, tile_settings)
    check_chains(top_block, args["--chains-pending"])
    if failures:
        stop(f"floorplan check: FAIL ({', '.join(failures)})")
    if open_items:
        stop(f"floorplan check: PASS except {', '.join(open_items)}, NOT CHECKED", 0)
    stop("floorplan check: PASS", 0)


main()
