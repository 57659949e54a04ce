# ==========================================================================
# eco_undriven.py: cell inputs that nothing drives
# ==========================================================================
#
# The ECO stage calls undriven_pins on the start database and after its
# edits, and stops on any input that the change left without a driver.
# Run 27's first ECO 2 left a kept cell of revision A's cleaner with an
# input on the output net of the register that the change removed, because
# that cell's only remaining load was an antenna diode; sign-off's
# structure check failed on it.
#
# As a program it reads a database and a cell name (UNDRIVEN_DB,
# UNDRIVEN_CELL), lists the undriven
# inputs (there must be none), then destroys that cell, which must leave
# its loads undriven, and exits 0 only if both hold (make
# eco-undriven-selftest):
#
#   UNDRIVEN_DB=... UNDRIVEN_CELL=... openroad -python -exit flow/eco_undriven.py
import os
import sys

import odb


def has_driver(net):
    """A net that a cell output or a block input drives."""
    if any(iterm.isOutputSignal() for iterm in net.getITerms()):
        return True
    return any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms())


def undriven_pins(block):
    """Names of the signal inputs of cells whose net is missing or has no
    driver."""
    found = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            if net is None or not has_driver(net):
                found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return found


def main(db_path, cell):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    before = undriven_pins(block)
    for name in before:
        print(f"FAIL undriven: {name}")
    inst = block.findInst(cell)
    if inst is None:
        print(f"FAIL no cell {cell}")
        return 1
    loads = [f"{load.getInst().getName()}/{load.getMTerm().getName()}"
             for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
             for load in iterm.getNet().getITerms() if load.isInputSignal()]
    odb.dbInst_destroy(inst)
    after = undriven_pins(block)
    missed = [name for name in loads if name not in after]
    print(f"eco_undriven: {len(before)} undriven on {db_path}; {cell} destroyed, "
          f"{len(after)} undriven, {len(loads)} loads of it, {len(missed)} of them missed")
    if before or not loads or missed:
        return 1
    print("eco_undriven: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(os.environ["UNDRIVEN_DB"], os.environ["UNDRIVEN_CELL"]))
