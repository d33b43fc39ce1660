"""Revision B pins and port flops against revision A"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import plan  # noqa: E402
import tracing  # noqa: E402

PIN_ORDER = "eco/revb_dac_pins.txt"
SAMPLE_PORTS = ("smp_iq", "smp_valid", "smp_sync")
DAC_PORTS = ("dac_iq", "dac_valid")
CHAINS = 8


class Checker:
    """Counts of items passed and the items failed, each with its detail."""

    def __init__(self):
        self.passed, self.failed = 0, []

    def expect(self, condition, item, detail=""):
        self.passed += bool(condition)
        self.failed += [] if condition else [f"{item}: {detail}" if detail else item]
        return condition


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_revb: FAIL can't read {path}")
    return database.getChip().getBlock()


def pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def pin_shape(bterm):
    """Layer and box of each pin shape, in database units."""
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for pin in bterm.getBPins() for box in pin.getBoxes())


def check_pins(check, reference, revised):
    settings = plan.load_settings()["pins"]
    dbu = revised.getDbUnitsPerMicron()
    die = revised.getDieArea()
    order = pin_order(PIN_ORDER)
    dac = sorted(bterm.getName() for bterm in revised.getBTerms() if bterm.getName().startswith(DAC_PORTS))
    check.expect(sorted(order) == dac, f"pins: {PIN_ORDER} lists the DAC ports", f"{len(order)} listed, {len(dac)} ports")

    # DAC pins on the north edge reserve, west to east in the stated order at the pin pitch
    west = max(die.xMax() / dbu / 2, settings["north_free_x_um"])
    centres = []
    for name in order:
        bterm = revised.findBTerm(name)
        if not check.expect(bterm is not None and bterm.getBPins(), f"pin {name}: placed"):
            continue
        shapes = pin_shape(bterm)
        layer, x_low, _, x_high, y_high = shapes[0]
        x = (x_low + x_high) / 2 / dbu
        check.expect(len(shapes) == 1, f"pin {name}: one shape", f"{len(shapes)}")
        check.expect(layer == settings["vertical_layer"], f"pin {name}: layer", layer)
        check.expect(y_high == die.yMax(), f"pin {name}: north edge", f"top at {y_high / dbu:.2f} um")
        check.expect(west <= x <= die.xMax() / dbu, f"pin {name}: north edge east of {west:.1f} um", f"x = {x:.2f} um")
        centres.append((name, x))
    for (west_name, west_x), (east_name, east_x) in zip(centres, centres[1:]):
        check.expect(abs(east_x - west_x - settings["pitch_um"]) < 0.005, f"pin {east_name}: next east of {west_name}",
                     f"{east_x - west_x:.2f} um apart, pitch {settings['pitch_um']}")
    if centres:
        print(f"check_revb: {len(centres)} DAC pins from x = {centres[0][1]:.2f} to {centres[-1][1]:.2f} um "
              f"on the north edge, {centres[0][0]} first")

    # Every other pin exactly as in revision A
    others = [bterm for bterm in reference.getBTerms() if not bterm.getName().startswith(DAC_PORTS)]
    for bterm in others:
        moved = revised.findBTerm(bterm.getName())
        check.expect(moved is not None and pin_shape(moved) == pin_shape(bterm), f"pin {bterm.getName()}: unchanged")
    names = {bterm.getName() for bterm in reference.getBTerms()}
    added = [bterm.getName() for bterm in revised.getBTerms() if bterm.getName() not in names]
    check.expect(not added, "pins: no new ports", f"{added[:5]}")
    print(f"check_revb: {len(others)} other pins compared with revision A")


def is_flop(inst):
    return tracing.pin(inst, "CLK") is not None and tracing.pin(inst, "Q") is not None


def port_flops(block):
    """Flops that the sample input ports reach, or that reach the DAC ports, through any logic."""
    found = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getNet() is None or not name.startswith(SAMPLE_PORTS + DAC_PORTS):
            continue
        forward = name.startswith(SAMPLE_PORTS)
        pending, seen = [bterm.getNet()], set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.isInputSignal() != forward:
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    found.add(inst.getName())
                    continue
                pending += [other.getNet() for other in inst.getITerms()
                            if (other.isOutputSignal() if forward else other.isInputSignal())]
    return found


def chains(block):
    """Each scan flop's chain and its neighbours in the chain."""
    places = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net, previous = port.getNet() if port else None, f"scan_in[{index}]"
        while net is not None:
            sinks = tracing.sinks_through_buffers(net, "SCD")
            if len(sinks) != 1 or sinks[0].getInst().getName() in places:
                break
            flop = sinks[0].getInst()
            places[flop.getName()] = [index, previous, None]
            if previous in places:
                places[previous][2] = flop.getName()
            previous = flop.getName()
            net = tracing.pin(flop, "Q").getNet()
    return places


def clock_leaves(block):
    """Nets that drive flop clock pins."""
    return {tracing.pin(inst, "CLK").getNet().getName() for inst in block.getInsts()
            if is_flop(inst) and tracing.pin(inst, "CLK").getNet() is not None}


def check_flops(check, reference, revised):
    leaves = clock_leaves(reference)
    reference_chains, revised_chains = chains(reference), chains(revised)
    flops = sorted(port_flops(revised))
    check.expect(flops, "port flops: found")
    moved = new = 0
    for name in flops:
        inst = revised.findInst(name)
        before = reference.findInst(name)
        leaf = tracing.pin(inst, "CLK").getNet()
        leaf_name = leaf.getName() if leaf else None
        if before is None:
            new += 1
            check.expect(leaf_name in leaves, f"flop {name}: on a revision A clock leaf", f"{leaf_name}")
        else:
            moved += before.getLocation() != inst.getLocation()
            old_leaf = tracing.pin(before, "CLK").getNet()
            check.expect(old_leaf is not None and leaf_name == old_leaf.getName(), f"flop {name}: on its clock leaf",
                         f"{leaf_name}, was {old_leaf.getName() if old_leaf else None}")

        # Same chain, and the same neighbours unless it is new
        place = revised_chains.get(name)
        if not check.expect(place is not None, f"flop {name}: on a scan chain"):
            continue
        if before is None:
            check.expect(place[1] in reference_chains or place[1].startswith("scan_in"),
                         f"flop {name}: joins a revision A chain", f"after {place[1]}")
        else:
            check.expect(place == reference_chains.get(name), f"flop {name}: same chain place",
                         f"{place}, was {reference_chains.get(name)}")
    print(f"check_revb: {len(flops)} port flops, {moved} moved, {new} new, "
          f"{len(revised_chains)} flops in {CHAINS} chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["pins", "port-flops"])
    parser.add_argument("reference", help="revision A's database")
    parser.add_argument("revised", help="revision B's database")
    arguments = parser.parse_args()

    check = Checker()
    print(f"check_revb: {arguments.what} of {arguments.revised} against {arguments.reference}")
    reference, revised = read_block(arguments.reference), read_block(arguments.revised)
    if arguments.what == "pins":
        check_pins(check, reference, revised)
    else:
        check_flops(check, reference, revised)
    for item in check.failed[:40]:
        print(f"check_revb: FAIL {item}")
    print(f"check_revb: {check.passed} passed, {len(check.failed)} failed")
    print(f"check_revb: {'FAIL' if check.failed else 'PASS'}")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
