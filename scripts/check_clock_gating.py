import argparse
import os
import sys

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_BUFFERS = ("BUF", "CLKBUF", "HB", "INV")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# A register is gated when its clock pin traces back through buffers and inverters to an ICG.
def gate_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            return driver
        if not name.startswith(CLOCK_BUFFERS):
            return None
        net = input_net(driver)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    options = parser.parse_args()
    if not os.path.exists(options.odb):
        sys.exit(f"check_clock_gating: {options.odb} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)

    registers = 0
    gated = 0
    gates = set()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("ICG"):
            gates.add(inst.getName())
            continue
        if master.isBlock() or name.startswith(PHYSICAL) or not master.isSequential():
            continue
        if inst.findITerm("CLK") is None:
            sys.exit(f"check_clock_gating: {inst.getName()} ({name}) has no CLK pin")
        registers += 1
        if gate_of(inst) is not None:
            gated += 1
    if not registers:
        sys.exit(f"check_clock_gating: no registers in {options.odb}")

    share = gated / registers
    verdict = "pass" if gates and gated else "FAIL"
    print(f"{verdict}  clock gating: {gated} of {registers} registers ({100 * share:.1f}%) "
          f"behind {len(gates)} clock gates")
    if verdict != "pass":
        sys.exit(1)


main()
