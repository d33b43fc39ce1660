"""Macro plan of the Rengo-IRE floorplan"""

import math
import re
import tomllib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

CAPTURE = re.compile(r"u_estimator\.u_capture\.g_bank\\?\[(\d+)\\?\]\.u_ram\.u_macro$")
DELAY_LINE = re.compile(r"g_echo\\?\[(\d+)\\?\]\.u_echo\.u_delay_line\.u_macro$")
TABLES = {
    "sine": re.compile(r"u_synth\.u_sine_table\.u_macro$"),
    "envelope": re.compile(r"u_synth\.u_envelope_table\.u_macro$"),
    "code": re.compile(r"u_synth\.u_code_table\.u_macro$"),
}
MASTERS = {
    "capture": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "delay": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sine": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "envelope": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "code": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}


class PlanError(Exception):
    pass


class Macro:
    def __init__(self, name, master, width, height):
        self.name = name
        self.master = master
        self.width = width
        self.height = height
        self.x = self.y = None
        self.orient = None

    def place(self, x, y, orient):
        self.x, self.y, self.orient = x, y, orient

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)


def load_settings(path="flow/settings.toml"):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def classify(macros):
    """Sort SRAM instances into their roles by master and hierarchy."""
    roles = {"capture": {}, "delay": {}}
    for macro in macros:
        found = None
        for role, pattern in (("capture", CAPTURE), ("delay", DELAY_LINE)):
            match = pattern.search(macro.name)
            if match:
                roles[role][int(match.group(1))] = macro
                found = role
        for role, pattern in TABLES.items():
            if pattern.search(macro.name):
                roles[role] = macro
                found = role
        if found is None:
            raise PlanError(f"macro {macro.name} ({macro.master}) has no place in the plan")
        if macro.master != MASTERS[found]:
            raise PlanError(f"macro {macro.name} is {macro.master}, the plan expects {MASTERS[found]}")
    for role in TABLES:
        if role not in roles:
            raise PlanError(f"no {role} table SRAM found")
    if sorted(roles["capture"]) != [0, 1, 2, 3]:
        raise PlanError(f"capture banks found: {sorted(roles['capture'])}, expected 0 to 3")
    channels = sorted(roles["delay"])
    if channels != list(range(len(channels))):
        raise PlanError(f"delay lines found: {channels}, expected 0 to N-1")
    return roles


def derive_outline(cell_area, macro_area, settings):
    """Core and die sizes at the starting utilization and die aspect."""
    plan = settings["floorplan"]
    core_area = (cell_area + macro_area) / plan["utilization"]
    margin_x, margin_y, aspect = plan["margin_x_um"], plan["margin_y_um"], plan["aspect"]

    # Solve (aspect * H - 2 mx) (H - 2 my) = core area for the die height H
    a = aspect
    b = -(2 * margin_x + 2 * aspect * margin_y)
    c = 4 * margin_x * margin_y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = round(snap_up(aspect * die_height - 2 * margin_x, SITE_WIDTH), 3)
    core_height = round(snap_up(die_height - 2 * margin_y, ROW_HEIGHT), 3)
    return {
        "core": (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)),
        "die": (0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3)),
        "core_area": core_width * core_height,
        "utilization": (cell_area + macro_area) / (core_width * core_height),
    }


def row_of(macros, x, gap, y, orient):
    """Place macros west to east from x, each on the site grid."""
    for macro in macros:
        x = snap_up(x, SITE_WIDTH)
        macro.place(x, y, orient)
        x += macro.width + gap
    return x - gap


def four_banks_fit(banks, gap, halo, strip_west):
    """Whether the north row holds all four capture banks west of the east strip."""
    return sum(bank.width for bank in banks) + gap * (len(banks) - 1) + halo <= strip_west


def place(roles, core_width, core_height, settings):
    """Macro positions, band heights and placement keep-outs in core coordinates, or PlanError where the plan
    does not fit."""
    plan = settings["floorplan"]
    halo = plan["halo_um"]
    gap = 2 * halo
    strip_west = core_width - plan["east_strip_um"]
    banks = [roles["capture"][index] for index in sorted(roles["capture"])]
    delay = [roles["delay"][index] for index in sorted(roles["delay"])]
    channels = len(delay)

    # Split the SRAMs over the north row and the spine
    if channels == 4:
        north = banks
        spine_upper = delay[0:2]
        spine_lower = delay[2:4]
    elif channels == 3 and four_banks_fit(banks, gap, halo, strip_west):
        # The north row holds all four capture banks as at N = 4, DL0 and DL1 face the upper band, and DL2
        # takes the east place of the lower spine, leaving the west place open between the bands. Channel 1's
        # logic goes to the upper band with the combiner; with its delay line facing down, nets from the
        # macro's pins ran round the spine (about 1.9 mm for a 0.3 mm span).
        north = banks
        spine_upper = delay[0:2]
        spine_lower = delay[2:3]
    elif channels == 3:
        # On a narrower core the fourth capture bank takes the spare spine place beside DL0
        north = banks[0:3]
        spine_upper = [delay[0], banks[3]]
        spine_lower = delay[1:3]
    else:
        raise PlanError(
            f"ECHO_CHANNELS = {channels}: the spine holds three or four delay lines, "
            "so the floorplan must be redone for this channel count")

    # North row against the north edge, pins down
    north_y = snap_down(core_height - north[0].height, ROW_HEIGHT)
    north_east = row_of(north, 0.0, gap, north_y, "R0")

    # Spine at mid-height, back to back, upper pair pins up and lower pair pins down
    middle = snap_down(core_height / 2, ROW_HEIGHT)
    upper_east = row_of(spine_upper, plan["spine_x_um"], gap, middle, "MX")
    lower_height = max(macro.height for macro in spine_lower)
    lower_y = snap_down(middle - lower_height, ROW_HEIGHT)
    lower_x = plan["spine_x_um"]
    if len(spine_lower) < len(spine_upper):
        # A single lower line sits under the east member of the upper pair
        lower_x = spine_upper[-1].x
    lower_east = row_of(spine_lower, lower_x, gap, lower_y, "R0")

    # Keep cells out of a spine place that holds no SRAM
    # With the lower place under DL0 left open, the placer put part of channel 0 there, under DL0 and across it
    # from the rest of the channel; nets and the gated clock tree between the two parts ran round the spine (a
    # 1.2 mm net on a 3.5 ns path, and the channel's clock 1 ns late at its far leaves). The place stays free for
    # wires.
    keepouts = []
    for upper in spine_upper:
        partners = [lower for lower in spine_lower
                    if lower.x < upper.x + upper.width and upper.x < lower.x + lower.width]
        if not partners:
            keepouts.append((upper.x - halo, lower_y - halo, upper.x + upper.width + halo, middle))

    # South row against the south edge, pins up
    south = [roles["sine"], roles["envelope"], roles["code"]]
    south_east = row_of(south, plan["south_row_x_um"], gap, 0.0, "MX")

    # Check that the rows, spine, strip and halos fit the core
    problems = []
    for label, east in (("north row", north_east), ("upper spine", upper_east),
                        ("lower spine", lower_east), ("south row", south_east)):
        if east + halo > strip_west:
            problems.append(f"{label} ends at x = {east:.1f} um, into the east strip west of {strip_west:.1f} um")
    upper_band = north_y - (middle + max(m.height for m in spine_upper)) - 2 * halo
    lower_band = lower_y - max(m.height for m in south) - 2 * halo
    for label, band in (("upper band", upper_band), ("lower band", lower_band)):
        if band < plan["band_min_um"]:
            problems.append(f"{label} is {band:.1f} um high, less than {plan['band_min_um']} um")
    if problems:
        raise PlanError(f"ECHO_CHANNELS = {channels} does not fit a {core_width:.1f} x {core_height:.1f} um core: "
                        + "; ".join(problems))

    return north + spine_upper + spine_lower + south, {"upper_band_um": upper_band, "lower_band_um": lower_band}, \
        keepouts
