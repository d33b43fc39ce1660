"""Block pins on their edges"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plan  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# Pin groups: edge, place along it, and the pins in order. "at_um" is the first pin's distance from the
# south or west corner, and "center" centres the group on that fraction of the edge.
GROUPS = [
    ("clocks and resets", "south", {"at_um": 34.0},
     ["clk_smp", "rst_smp_n", "hclk", "hresetn"]),
    ("AHB-Lite", "south", {"at_um": 60.0},
     ["hsel", *bits("htrans", 2), "hwrite", *bits("hsize", 3), *bits("haddr", 13), "hready",
      *bits("hwdata", 32), *bits("hrdata", 32), "hreadyout", "hresp"]),
    ("scan", "west", {"at_um": 40.0},
     ["scan_en", *bits("scan_in", 8), *bits("scan_out", 8)]),
    ("sample input", "west", {"center": 0.2},
     [*bits("smp_iq", 24), "smp_valid", "smp_sync"]),
    ("DAC output", "east", {"center": 0.75},
     [*bits("dac_iq", 32), "dac_valid"]),
]


def main():
    source, target = sys.argv[1], sys.argv[2]
    settings = plan.load_settings()["pins"]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    pitch = settings["pitch_um"]

    # Pins snap to the nearest track, and a line for each would bury the log
    design.evalTclString("suppress_message PPL 70")

    ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    placed = set()
    for label, edge, where, names in GROUPS:
        missing = [name for name in names if name not in ports]
        if missing:
            sys.exit(f"place_pins: ERROR {label} pins not in the netlist: {missing}")

        # Work out the first position along the edge
        length = width if edge in ("south", "north") else height
        span = pitch * (len(names) - 1)
        first = where["at_um"] if "at_um" in where else where["center"] * length - span / 2

        # Place each pin, west to east or south to north
        horizontal = edge in ("west", "east")
        layer = settings["horizontal_layer"] if horizontal else settings["vertical_layer"]
        for index, name in enumerate(names):
            along = first + index * pitch
            if horizontal:
                x = 0.0 if edge == "west" else width
                location, size = (x, along), (settings["length_um"], settings["width_um"])
            else:
                y = 0.0 if edge == "south" else height
                location, size = (along, y), (settings["width_um"], settings["length_um"])
            design.evalTclString(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
                f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status")
            placed.add(name)
        print(f"place_pins: {label}: {len(names)} pins on the {edge} edge from {first:.1f} to {first + span:.1f} um")

    # Every port needs a place
    unplaced = sorted(ports - placed, key=lambda name: re.sub(r"\d+", lambda m: m.group().zfill(4), name))
    if unplaced:
        sys.exit(f"place_pins: ERROR ports without a place: {unplaced}")
    design.writeDb(target)
    print(f"place_pins: wrote {target}")


if __name__ == "__main__":
    main()
