import argparse
import json
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.01     # absolute, at floorplan
ASPECT_TOLERANCE = 0.01          # relative
CHAIN_SPREAD = 0.02              # longest against shortest chain
MIN_PIN_CHANNEL = 15.0
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = {"M8", "M9"}

failures = []


def check(ok, label, detail):
    print(f"{'pass' if ok else 'FAIL'}  {label}: {detail}")
    if not ok:
        failures.append(label)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = {
        "north": abs(box.yMax() - die.yMax()),
        "south": abs(box.yMin() - die.yMin()),
        "west": abs(box.xMin() - die.xMin()),
        "east": abs(box.xMax() - die.xMax()),
    }
    return min(sides, key=sides.get)


def expected_edge(name):
    for prefix, edge in (("rf_", "north"), ("lf_", "north"), ("ofs_", "south"), ("cor_", "south"),
                         ("scan_in", "west"), ("scan_out", "east"), ("clk", "south"), ("rst_n", "south")):
        if name.startswith(prefix):
            return edge
    return None


def check_floorplan(block, target):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = sum(area(block, inst) for inst in block.getInsts())
    utilization = used / core_area
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
          f"{100 * utilization:.1f}% of the core at floorplan, target {100 * target:.0f}% "
          f"within {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_outline(block, aspect, frozen_die, frozen_core):
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    ratio = width / height
    check(abs(ratio / aspect - 1) <= ASPECT_TOLERANCE, "outline",
          f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 with the long edges north and south")
    core = block.getCoreArea()
    for label, box, frozen in (("frozen die", die, frozen_die), ("frozen core", core, frozen_core)):
        actual = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        moved = max(abs(a - f) for a, f in zip(actual, frozen))
        check(moved < 0.0005, label, f"({' '.join(f'{v:.3f}' for v in actual)}) against "
              f"({' '.join(f'{v:.3f}' for v in frozen)}) um")


def check_macros(block, halo):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    check(len(macros) == 10, "macro count", f"{len(macros)} macros")

    inside = [m.getName() for m in macros
              if not (core.xMin() <= m.getBBox().xMin() and m.getBBox().xMax() <= core.xMax()
                      and core.yMin() <= m.getBBox().yMin() and m.getBBox().yMax() <= core.yMax())]
    check(not inside, "macros inside core", "all inside" if not inside else ", ".join(inside))

    no_halo = [m.getName() for m in macros if m.getHalo() is None]
    check(not no_halo, "macro halos", f"every macro has a halo" if not no_halo else ", ".join(no_halo))

    margin = round(halo * block.getDbUnitsPerMicron()) - 1
    intruders = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros:
            mbox = macro.getBBox()
            if (box.xMin() < mbox.xMax() + margin and mbox.xMin() - margin < box.xMax()
                    and box.yMin() < mbox.yMax() + margin and mbox.yMin() - margin < box.yMax()):
                intruders += 1
    check(intruders == 0, "macro keep-outs", f"{intruders} rows within {halo} um of a macro")

    banks = {}
    for macro in macros:
        if macro.getMaster().getName() == "fakeram_256x128":
            match = re.search(r"g_bank\W*(\d+)\W", macro.getName())
            banks[int(match.group(1))] = macro
    check(sorted(banks) == list(range(8)), "bank names", f"banks {sorted(banks)}")
    if sorted(banks) != list(range(8)):
        return
    order = sorted(banks, key=lambda index: banks[index].getBBox().xMin())
    check(order == list(range(8)), "bank order", f"west to east {order}")
    for pair in range(4):
        left = banks[2 * pair]
        right = banks[2 * pair + 1]
        orients = (left.getOrient(), right.getOrient())
        channel = um(block, right.getBBox().xMin() - left.getBBox().xMax())
        check(orients == ("MY", "R0") and channel >= MIN_PIN_CHANNEL, f"bank pair {2 * pair}/{2 * pair + 1}",
              f"{orients[0]} and {orients[1]}, pin channel {channel:.2f} um")
    north = max(bank.getBBox().yMax() for bank in banks.values())
    check(all(bank.getBBox().yMax() == north for bank in banks.values()), "bank row",
          f"one row, top at {um(block, north):.3f} um against core top {um(block, core.yMax()):.3f} um")

    queues = {macro.getMaster().getName(): macro for macro in macros}
    left_queue = queues.get("fakeram7_64x256")
    offset_queue = queues.get("fakeram7_128x64")
    if left_queue and offset_queue:
        west = min(m.getBBox().xMin() for m in macros)
        east = max(m.getBBox().xMax() for m in macros)
        check(left_queue.getBBox().xMin() == west and left_queue.getOrient() == "MY", "left queue",
              f"{left_queue.getOrient()} at the west end")
        check(offset_queue.getBBox().xMax() == east and offset_queue.getOrient() == "R0", "offset queue",
              f"{offset_queue.getOrient()} at the east end")


def check_pins(block, island):
    wrong = []
    layers = set()
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getBBox().xMin() == 0 and bterm.getBBox().xMax() == 0 and not bterm.getBPins():
            unplaced.append(name)
            continue
        edge = edge_of(block, bterm)
        wanted = expected_edge(name)
        if wanted and edge != wanted:
            wrong.append(f"{name} on {edge}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
        if name.startswith("rf_"):
            centre = um(block, (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2)
            if not island[0] <= centre <= island[1]:
                wrong.append(f"{name} off the island")
    check(not unplaced, "pins placed", "all placed" if not unplaced else f"{len(unplaced)} unplaced")
    check(not wrong, "pin sides", "all on their edges" if not wrong else ", ".join(wrong[:8]))
    signal_layers = {f"M{n}" for n in range(int(SIGNAL_LAYERS[0][1:]), int(SIGNAL_LAYERS[1][1:]) + 1)}
    check(layers <= signal_layers, "pin layers", ", ".join(sorted(layers)))


def scan_successors(net, port_name):
    """Scan inputs and the scan output reached from a net, through buffers and inverters."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName() == port_name:
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                if iterm.getMTerm().getName() == "SI":
                    found.append(("flop", inst))
            elif re.match(r"(BUF|INV|HB)", master):
                pending.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal())
    return found


def check_chains(block, chains):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    lengths = []
    seen = set()
    broken = []
    for chain in range(chains):
        port_name = f"scan_out[{chain}]"
        start = block.findBTerm(f"scan_in[{chain}]")
        net = start.getNet() if start else None
        length = 0
        while True:
            step = scan_successors(net, port_name)
            if len(step) != 1:
                broken.append(chain)
                break
            kind, item = step[0]
            if kind == "port":
                break
            if item.getName() in seen:
                broken.append(chain)
                break
            seen.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
        lengths.append(length)
    check(not broken, "scan chains traced", f"{chains} chains from scan_in to scan_out" if not broken
          else f"chains {broken} do not reach scan_out")
    check(len(seen) == len(flops), "scan coverage", f"{len(seen)} of {len(flops)} scan flops on a chain")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check(spread <= CHAIN_SPREAD, "scan balance",
              f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")
    else:
        check(False, "scan balance", f"lengths {lengths}")


def check_layers(block, settings):
    routing = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check(routing == SIGNAL_LAYERS, "routing layers", f"{routing[0]} to {routing[1]} in flow/config.mk")
    pins = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins.add(box.getTechLayer().getName())
    check(pins == SUPPLY_LAYERS, "supply pins", ", ".join(sorted(pins)) or "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--utilization", type=float, help="target in place of FLOORPLAN_UTILIZATION")
    parser.add_argument("--die", help="frozen die in place of DIE_AREA, as 'x0 y0 x1 y1' in um")
    options = parser.parse_args()

    settings = read_config(options.config)
    results = os.path.join(options.work, "results/asap7/aludra_dcs", options.variant)
    plan_file = os.path.join(options.work, "objects/asap7/aludra_dcs", options.variant, "floorplan/floorplan.json")
    if not os.path.exists(plan_file):
        sys.exit(f"check_floorplan: {plan_file} is missing")
    with open(plan_file) as handle:
        plan = json.load(handle)
    target = options.utilization if options.utilization is not None else float(settings["FLOORPLAN_UTILIZATION"])
    halo = float(settings["MACRO_ROWS_HALO_X"])

    _, floorplan = load(os.path.join(results, "2_floorplan.odb"))
    check_floorplan(floorplan, target)
    _, placed = load(os.path.join(results, "3_place.odb"))
    frozen_die = [float(value) for value in (options.die or settings["DIE_AREA"]).split()]
    frozen_core = [float(value) for value in settings["CORE_AREA"].split()]
    check_outline(placed, float(settings["FLOORPLAN_ASPECT"]), frozen_die, frozen_core)
    check_macros(placed, halo)
    check_pins(placed, plan["island"])
    check_chains(placed, int(settings["SCAN_CHAINS"]))
    check_layers(placed, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
