import json
import math
import os
import re
import sys

import odb

ROW = 0.270
SITE = 0.054
MACRO_X_GRID = 0.108             # sites and M3 tracks, where place_macro puts a macro
MACRO_Y_GRID = 0.048             # M4 tracks of the macro pins
MARGIN = 4 * ROW                 # core to die on every side
PIN_CHANNEL = 20.0               # between the two banks of a pair, at least 15 um
ISLAND = 90.0                    # lanes, arbiter, crossbar selects, dispatch, row writer
ISLAND_MIN = 60.0
END_CLEARANCE = 12.0             # logic beside the queues at either end
HALO = 1.08                      # rows cut around every macro

BANK_MASTER = "fakeram_256x128"
LEFT_QUEUE_MASTER = "fakeram7_64x256"
OFFSET_QUEUE_MASTER = "fakeram7_128x64"


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def microns(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def find_macros(block):
    banks = {}
    left_queue = []
    offset_queue = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master == BANK_MASTER:
            match = re.search(r"g_bank\W*(\d+)\W", name)
            if match is None:
                sys.exit(f"floorplan: bank {name} has no index in its name")
            banks[int(match.group(1))] = inst
        elif master == LEFT_QUEUE_MASTER and "left_ingress" in name:
            left_queue.append(inst)
        elif master == OFFSET_QUEUE_MASTER and "offset_ingress" in name:
            offset_queue.append(inst)
    if sorted(banks) != list(range(8)) or len(left_queue) != 1 or len(offset_queue) != 1:
        sys.exit(f"floorplan: expected banks 0..7 and one queue each, found banks {sorted(banks)}, "
                 f"{len(left_queue)} left and {len(offset_queue)} offset queues")
    return banks, left_queue[0], offset_queue[0]


def cell_area(db, block):
    """Standard-cell area with every flop at its scan twin's size, and macro area."""
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += microns(block, master.getWidth()) * microns(block, master.getHeight())
            continue
        name = master.getName()
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            if twin is not None:
                master = twin
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return cells, macros


def main():
    odb_file = os.environ["FLOORPLAN_ODB"]
    out = os.environ["FLOORPLAN_OUT"]
    aspect = float(os.environ.get("FLOORPLAN_ASPECT", "4.0"))
    os.makedirs(out, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()

    banks, left_queue, offset_queue = find_macros(block)
    cells, macros = cell_area(db, block)

    # CORE AND DIE
    # The outline is frozen with the RTL, so die and core come from flow/config.mk as numbers and
    # only the utilization that they give is derived here.
    die = [float(value) for value in os.environ["DIE_AREA"].split()]
    core = [float(value) for value in os.environ["CORE_AREA"].split()]
    if die[:2] != [0.0, 0.0] or any(abs(core[i] - die[i] - MARGIN) > 1e-6 for i in (0, 1)) \
            or any(abs(die[i] - core[i] - MARGIN) > 1e-6 for i in (2, 3)):
        sys.exit(f"floorplan: die {die} and core {core} are not {MARGIN:.3f} um apart on every side")
    die_width = die[2]
    die_height = die[3]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(core_height / ROW - round(core_height / ROW)) > 1e-6:
        sys.exit(f"floorplan: core height {core_height:.3f} is not a whole number of rows")
    utilization = (cells + macros) / (core_width * core_height)

    bank = banks[0].getMaster()
    bank_width = microns(block, bank.getWidth())
    bank_height = microns(block, bank.getHeight())
    if core_height < bank_height + 14.0:
        sys.exit(f"floorplan: core height {core_height:.2f} leaves under 14 um below the banks")

    # MACROS
    # One row of banks along the north edge, in two halves around the island. In each pair the
    # left bank is mirrored, so that both face one pin channel. Pairs stand back to back.
    half = 4 * bank_width + 2 * PIN_CHANNEL
    left_width = microns(block, left_queue.getMaster().getWidth())
    offset_width = microns(block, offset_queue.getMaster().getWidth())
    ends = core_width - 2 * half
    island = min(ISLAND, ends - 2 * (max(left_width, offset_width) + END_CLEARANCE))
    if island < ISLAND_MIN:
        sys.exit(f"floorplan: core width {core_width:.2f} leaves an island of {island:.1f} um")
    centre = core_width / 2
    west_start = centre - island / 2 - half
    east_start = centre + island / 2
    # Positions are in die coordinates on the macro grid, rounded inwards.
    core_top = MARGIN + core_height
    core_right = MARGIN + core_width
    bank_y = snap_down(core_top - bank_height, MACRO_Y_GRID)

    placements = []
    for side, start in ((0, west_start), (1, east_start)):
        x = snap_up(MARGIN + start, MACRO_X_GRID)
        for pair in range(2):
            left = banks[4 * side + 2 * pair]
            right = banks[4 * side + 2 * pair + 1]
            placements.append((left, x, bank_y, "MY"))
            x = snap_up(x + bank_width + PIN_CHANNEL, MACRO_X_GRID)
            placements.append((right, x, bank_y, "R0"))
            x = snap_up(x + bank_width, MACRO_X_GRID)

    # The left queue stands in the south-west corner facing east, under the lf_ pins with its
    # ingress logic between. The offset queue stands in the north-east corner facing west, over
    # the ofs_ pins.
    offset_height = microns(block, offset_queue.getMaster().getHeight())
    placements.append((left_queue, snap_up(MARGIN, MACRO_X_GRID), snap_up(MARGIN, MACRO_Y_GRID), "MY"))
    placements.append((offset_queue, snap_down(core_right - offset_width, MACRO_X_GRID),
                       snap_down(core_top - offset_height, MACRO_Y_GRID), "R0"))

    macro_records = []
    with open(os.path.join(out, "macros.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py from 1_synth.odb\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write(f"set halo [ord::microns_to_dbu {HALO}]\n")
        for inst, x_die, y_die, orient in placements:
            name = inst.getName()
            tcl.write("\n")
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x_die:.3f} {y_die:.3f}}} "
                      f"-orientation {orient}\n")
            tcl.write(f"set inst [$block findInst {{{name}}}]\n")
            tcl.write("$inst setPlacementStatus FIRM\n")
            tcl.write("odb::dbBox_create $inst -$halo -$halo $halo $halo\n")
            macro_records.append({"name": name, "master": inst.getMaster().getName(),
                                  "x": round(x_die, 3), "y": round(y_die, 3), "orient": orient})

    # PINS
    # North and south edges take pins on M5, the short edges on M4. Scan pins are fixed, one for
    # each horizontal band of the core, so that chain k runs west to east through band k.
    island_west = MARGIN + centre - island / 2
    island_east = MARGIN + centre + island / 2
    west_end = MARGIN + west_start - 2.0
    east_end = MARGIN + east_start + half + 2.0
    die_centre = MARGIN + centre
    regions = [
        ("lf_*", f"top:{MARGIN + 1.0:.2f}-{west_end:.2f}"),
        ("rf_*", f"top:{island_west:.2f}-{island_east:.2f}"),
        ("cor_* rst_n", f"bottom:{die_centre - 40.0:.2f}-{die_centre + 40.0:.2f}"),
        ("ofs_*", f"bottom:{east_end:.2f}-{die_width - MARGIN - 1.0:.2f}"),
        ("scan_en", f"left:{MARGIN + 1.0:.2f}-{die_height - MARGIN - 1.0:.2f}"),
    ]
    with open(os.path.join(out, "pins.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py from 1_synth.odb\n")
        for names, region in regions:
            tcl.write(f"set_io_pin_constraint -pin_names {{{names}}} -region {region}\n")
        clock_x = snap(die_centre - 0.012, 0.048) + 0.012
        tcl.write(f"place_pin -pin_name clk -layer M5 -location {{{clock_x:.3f} 0}} "
                  "-pin_size {0.024 0.240} -force_to_die_boundary\n")
        chains = int(os.environ.get("SCAN_CHAINS", "16"))
        band = core_height / chains
        for chain in range(chains):
            y = snap(MARGIN + (chain + 0.5) * band - 0.012, 0.048) + 0.012
            tcl.write(f"place_pin -pin_name scan_in\\[{chain}\\] -layer M4 -location {{0 {y:.3f}}} "
                      "-pin_size {0.240 0.024} -force_to_die_boundary\n")
            tcl.write(f"place_pin -pin_name scan_out\\[{chain}\\] -layer M4 "
                      f"-location {{{die_width:.3f} {y:.3f}}} "
                      "-pin_size {0.240 0.024} -force_to_die_boundary\n")

    summary = {
        "cell_area_um2": round(cells, 2),
        "macro_area_um2": round(macros, 2),
        "utilization": round(utilization, 4),
        "aspect": aspect,
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)],
        "island": [round(island_west, 3), round(island_east, 3)],
        "pin_channel_um": PIN_CHANNEL,
        "halo_um": HALO,
        "macros": macro_records,
    }
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"floorplan: cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}%, island {island:.1f} um")


main()
