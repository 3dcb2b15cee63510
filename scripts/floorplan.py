#!/usr/bin/env python3
# Floorplan generator

import argparse
import math
import re
import sys
from pathlib import Path

# Kit and macro figures (um, um2)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
LANE_WIDTH_GRID = 0.432      # 8 sites, 9 M5 tracks
HEIGHT_GRID = 2.160          # 8 rows, 45 M5 tracks
SCAN_FLOP_GROWTH = 0.0729    # SDFHx1 over DFFHQNx1, the same at every drive
HOLD_BUFFER_AREA = 0.0729    # BUFx2
SRAM_64 = (16.72, 42.0)      # fakeram_256x64, pins on the west edge
SRAM_128 = (16.72, 84.0)     # fakeram_256x128
SRAM_64_INPUTS = 8 + 64 + 2
SRAM_128_INPUTS = 8 + 128 + 2

# Targets
# The lane's placed content at RTL freeze (checks-6) was 2,810 um2 of cells
# and tap cells against 2,496 um2 of scan netlist.
GROWTH = 1.126               # scan netlist to placed design after the tree and repair
LANE_UTILIZATION = 0.58
LANE_AREA_GOAL = 4990.0      # the lane's outline goal at RTL freeze
LANE_UTILIZATION_CEILING = 0.60
TOP_UTILIZATION = 0.52       # a ceiling once the strip sets the die
HOLD_BUFFERS_PER_INPUT = 5
LANES = 8
CHANNEL = 4.32               # plan 4 um, limit 12 um
STRIP_MIN = 44.0             # upright 256x64 plus 2 um above the lanes
EAST_MIN = 22.0              # 256x128 plus its pin channel and the ripple receiver
LANE_MARGIN_X = 0.432        # core inset from the lane outline
LANE_MARGIN_Y = 0.540
TOP_MARGIN_Y = 0.270         # one row: the rails of the outer rows stay inside the die

# Smallest top that the lane's shape is chosen for: lanes abutting but for
# the core_clk trunk's channel, the tap SRAMs upright above the lanes with a
# row band below them, and the 256x128 with its pin channel in the east
# column. The lane's north pins stay clear of the SRAM above them, so the
# band needs no room for their escape.
PLAN_TRUNK_CHANNEL = 2.160   # core_clk and core_rst_n pins, the pin buffer
PLAN_STRIP = SRAM_64[1] + 0.930 + TOP_MARGIN_Y
PLAN_EAST = SRAM_128[0] + 2.580
ROW_HEIGHT_TOP = 0.270
NORTH_PINS_FROM = SRAM_64[0] + 1.080 + 0.500   # east of the SRAM above the lane and its halo

# Top arrangements
SRAM_PIN_GRID = 0.048        # M4 pitch
MACRO_HALO = 1.080           # rows kept from a macro's edge
STRAP_PAIR = 0.318           # M5 VDD and VSS straps with their spacing
STRAP_PHASE_NM = 18          # strap offset past a multiple of STRAP_PHASE_PITCH_NM (see pdn.tcl)
STRAP_PHASE_PITCH_NM = 36    # M3 track pitch
STRAP_INSET = 1.120          # west strap of a channel's pair from the channel's east side
STRAP_CLEARANCE = 0.200      # pin centres kept this far west of the VDD centre and east of STRAP_PAIR past it
HISTORY_PIN_GAP = 3.000      # history SRAM pins from the M5 pair west of them
M3_PITCH_STEPS = 2           # two sites, 0.108 um, put a pin edge on the M3 tracks
M5_TRACK = (0.012, 0.048)    # offset and pitch of the M5 tracks
BANK_PIN_GAP = 2.000         # tap SRAM pins from the M5 pair east of them, or else
BANK_STRAP_INSIDE = 0.500    # the pair runs this far inside the SRAM's pin edge
SRAM_GAP = 1.080             # between SRAMs stacked in a column
COLUMN_CHANNEL_MIN = 4.320   # logic between two SRAM columns
COLUMN_STRIP = 17.820        # strip above 123.12 um lanes in a 59,600 um2 die

# Pins: tracks across the edge (offset, pitch) and the straps' bands, as in flow/scripts/pins.tcl
PIN_TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
STRAP_FREE = {"M5": "M3", "M6": "M4"}
PIN_LENGTH = 0.240           # pins reach this far into the die
PAD_REACH = 0.100            # an outer rail this near a pin's inner end puts its via stacks' M3 pads in reach
EDGE_LAYERS = {"bottom": ("M3", "M5"), "top": ("M3", "M5"), "left": ("M4", "M6"), "right": ("M4", "M6")}
EDGE_NAMES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}
LANE_STRAPS = {"M5": (5.400, 0.150, 0.700)}
TOP_M6_STRAPS = (10.800, 1.250, 2.000)
LANE_PIN_INSET = 0.5         # from the lane's corners
LANE_NORTH_FROM = 0.5
CORE_CLK_GAP = 0.3           # either side of the lane's core_clk pin
LANE_CHAINS = 5
TOP_CHAINS = 46

# Pin groups in order along their edge, one list per line of the Tcl list:
# a port, a whole bus (name,) or the bits first to last of a bus (name, first, last)
LANE_SOUTH = (
    (("dsp_votes",), ("dsp_code",)),
    ("lane_rst_n", "lane_clk"),
    (("fe_code", 0, 3), "pi_fclk", ("fe_code", 4, 7)),
)
LANE_NORTH_WEST = ((("history_word",), ("history_phase",), "history_load", ("ripple_window",)),)
LANE_NORTH_EAST = (
    ("core_rst_n", ("bank_rdata",), "bank_ready", "bank_grant", "bank_rvalid", "bank_wnext", "bank_flush",
     "bank_lwrite"),
    (("bank_ltap",), "bank_swap", ("bank_bin",), ("bank_wdata",)),
    ("cfg_adapt", ("cfg_mu",), ("cfg_deadzone",), ("cfg_hyst",)),
    (("stat_bin",), ("stat_swaps",), ("stat_repeats",), ("stat_drops",)),
    ("scan_en", ("scan_in",), ("scan_out",)),
)
TOP_RIPPLE = (("rs_rst_n", ("rs_data", 0, 7), "rs_clk", ("rs_data", 8, 15)),)
TOP_RING = (("ring_clk", "ring_rst_n", "ring_in_valid", ("ring_in_data",), "ring_out_valid", ("ring_out_data",)),)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def cell_area(stat_path):
    """Standard-cell area of a Yosys statistics report, macros left out."""
    area = 0.0
    for line in Path(stat_path).read_text().splitlines():
        match = re.match(r"^\s+\d+\s+([0-9.Ee+-]+)\s+\S+_ASAP7_75t_(L|R|SL)$", line)
        if match:
            area += float(match.group(1))
    if not area:
        sys.exit(f"floorplan: no cell area in {stat_path}")
    return area


def scan_flops(netlist_path):
    """Count the flops that the scan swap replaces."""
    count = 0
    pattern = re.compile(r"^\s*DFFHQNx[1-3]_ASAP7_75t_\w+\s+(\S+)")
    for line in Path(netlist_path).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1)
        if re.search(r"\.stage1(\[\d+\])?\$", name) or name.startswith("\\u_forwarded_clock."):
            continue
        count += 1
    return count


def smallest_top(width, height):
    """Die height of the planned 3:1 top around eight lanes of one shape."""
    by_height = height + PLAN_STRIP
    by_width = (LANES * width + PLAN_TRUNK_CHANNEL + PLAN_EAST) / 3
    return snap_up(max(by_height, by_width), ROW_HEIGHT_TOP)


def derive(args):
    lane_synth = cell_area(args.lane_stat)
    lane_flops = scan_flops(args.lane_netlist)
    lane_scan = lane_synth + lane_flops * SCAN_FLOP_GROWTH
    lane_placed = lane_scan * GROWTH

    # Lane shape on its grid within the outline goal that gives the smallest top
    # A lower utilization decides between shapes that give the same top.
    best = None
    for columns in range(80, 160):
        width = columns * LANE_WIDTH_GRID
        for rows in range(30, 70):
            height = rows * HEIGHT_GRID
            if width * height > LANE_AREA_GOAL:
                continue
            core = (width - 2 * LANE_MARGIN_X) * (height - 2 * LANE_MARGIN_Y)
            if lane_placed / core > LANE_UTILIZATION_CEILING:
                continue
            key = (smallest_top(width, height), lane_placed / core)
            if best is None or key < best[0]:
                best = (key, width, height)
    if best is None:
        sys.exit("floorplan: no lane outline within the goal")
    _, width, height = best
    plan_height = smallest_top(width, height)

    # A given outline replaces the derived one
    if args.lane_outline:
        width, height = args.lane_outline

    result = {
        "lane_synth": lane_synth,
        "lane_flops": lane_flops,
        "lane_scan": lane_scan,
        "lane_placed": lane_placed,
        "lane_width": width,
        "lane_height": height,
        "lane_core": (width - 2 * LANE_MARGIN_X) * (height - 2 * LANE_MARGIN_Y),
        "plan_height": plan_height,
        "lane_given": bool(args.lane_outline),
    }
    result["lane_utilization"] = lane_placed / result["lane_core"]
    return result


def header(title, figures):
    lines = [f"# {title}", "# Generated by scripts/floorplan.py from the synthesized netlists; rerun make floorplan-files."]
    lines += [f"# {line}" for line in figures]
    return "\n".join(lines) + "\n"


def lane_files(figures, folder, upper_from=NORTH_PINS_FROM):
    width = figures["lane_width"]
    height = figures["lane_height"]
    notes = [
        f"Scan netlist {figures['lane_scan']:.0f} um2 ({figures['lane_synth']:.0f} synthesized, "
        f"{figures['lane_flops']} scan flops), {figures['lane_placed']:.0f} um2 placed at {GROWTH}x,",
        f"{figures['lane_utilization']:.1%} of the {figures['lane_core']:.0f} um2 core; the shape within "
        f"{LANE_AREA_GOAL:.0f} um2 that gives",
        f"the smallest planned top, {3 * figures['plan_height']:.2f} x {figures['plan_height']:.2f} um.",
    ]
    if figures["lane_given"]:
        notes[1:] = [f"{figures['lane_utilization']:.1%} of the {figures['lane_core']:.0f} um2 core of a given outline."]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "floorplan.mk").write_text(
        header("Canceller lane outline", notes)
        + f"\nexport DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        + f"export CORE_AREA = {LANE_MARGIN_X:.3f} {LANE_MARGIN_Y:.3f} "
        + f"{width - LANE_MARGIN_X:.3f} {height - LANE_MARGIN_Y:.3f}\n"
    )
    (folder / "floorplan.tcl").write_text(
        header("Canceller lane pins", notes)
        + LANE_PINS.format(width=width, height=height, north_from=LANE_NORTH_FROM, upper_from=upper_from,
                           bands=tcl_bands(LANE_STRAPS), inset=LANE_PIN_INSET, gap=CORE_CLK_GAP,
                           south=tcl_concat(LANE_SOUTH), north_west=tcl_concat(LANE_NORTH_WEST),
                           north_east=tcl_concat(LANE_NORTH_EAST))
    )


def sram_below(top, height):
    """Lowest y at which an SRAM reaches no higher than top, its pins on the M4 tracks."""
    return snap_up(snap_down(top - height, ROW_HEIGHT), SRAM_PIN_GRID)


def sram_above(bottom):
    """Lowest y on the row and M4 grids at or above bottom."""
    return snap_up(snap_up(bottom, ROW_HEIGHT), SRAM_PIN_GRID)


def straps(lanes, trunk):
    """M5 pitch and offset: an eighth of the lane pitch, a pair about 1.12 um inside the trunk channel's east side.

    As in the top's pdn.tcl, the offset moves west until it lies 18 nm past
    a multiple of 36 nm, where the via stacks' M3 pads leave the M3 tracks
    beside them 27 nm clear.
    """
    pitch = (lanes[1] - lanes[0]) / 8
    offset = round(((trunk[1] - STRAP_INSET) % pitch) * 1000)
    offset -= (offset - STRAP_PHASE_NM) % STRAP_PHASE_PITCH_NM
    return pitch, offset / 1000


def arrange_built(figures):
    width = figures["lane_width"]
    height = figures["lane_height"]
    die_height = snap_up(height + STRIP_MIN, HEIGHT_GRID)
    while 3 * die_height < LANES * width + (LANES - 1) * CHANNEL + EAST_MIN:
        die_height += HEIGHT_GRID
    die_width = 3 * die_height
    core_top = die_height - TOP_MARGIN_Y
    lanes = [index * (width + CHANNEL) for index in range(LANES)]
    lane_east = lanes[-1] + width
    trunk = (lanes[4] - CHANNEL, lanes[4])
    middle = lanes[4] - CHANNEL / 2
    return {
        "die_width": die_width,
        "die_height": die_height,
        "lanes": lanes,
        "banks": [(x, sram_below(die_height, SRAM_64[1]), "MY") for x in lanes],
        "history": (snap_down(die_width - SRAM_128[0], SITE_WIDTH), snap_down(core_top - SRAM_128[1], ROW_HEIGHT), "R0"),
        "trunk": trunk,
        "core_pins": (middle, middle - 0.960),
        "ripple": (lane_east + 1.0, die_width - 1.0),
        "ring": (20.0, die_height - 90.0),
        "scan_lanes": [(x + 20.0, x + width - 2.0) for x in lanes],
        "scan_top": (lane_east + 1.0, die_width - 18.0),
        "straps": straps(lanes, trunk),
        "summary": f"channels {CHANNEL} um, strip {die_height - height:.2f} um, "
                   f"east column {die_width - lane_east:.2f} um",
    }


def trunk_pins(trunk):
    """core_rst_n and core_clk west of the channel's M5 pair."""
    clear = trunk[1] - trunk[0] - STRAP_INSET - STRAP_CLEARANCE
    return trunk[0] + 2 * clear / 3, trunk[0] + clear / 3


def history_x(die_width, straps_m5):
    """History SRAM's west edge, its pins at least HISTORY_PIN_GAP east of an M5 pair."""
    pitch, offset = straps_m5
    east_most = die_width - SRAM_128[0]
    pair = offset + math.floor((east_most - offset - STRAP_PAIR - HISTORY_PIN_GAP) / pitch) * pitch
    # Step east until an M5 track is centred on the pin edge as well
    # With the edge between two M5 tracks, no via reaches the 24 nm pins
    # from above (DRT-0255 on 120 pins at x = 426.708 um).
    x = snap_up(pair + STRAP_PAIR + HISTORY_PIN_GAP, SITE_WIDTH * M3_PITCH_STEPS)
    track_offset, track_pitch = M5_TRACK
    while abs(math.remainder(x - track_offset, track_pitch)) > 1e-6:
        x += SITE_WIDTH * M3_PITCH_STEPS
    return x


def bank_x(lane_x, straps_m5):
    """Tap SRAM's west edge at its lane's west end, or moved east over an M5 pair that crowds its pins."""
    pitch, offset = straps_m5
    pins = lane_x + SRAM_64[0]
    pair = offset + math.ceil((pins - offset - STRAP_PAIR) / pitch) * pitch
    if pair - pins >= BANK_PIN_GAP:
        return lane_x
    return snap_up(pair + STRAP_PAIR + BANK_STRAP_INSIDE - SRAM_64[0], SITE_WIDTH)


def row_lanes(width, channel):
    return [index * width + (channel if index >= 4 else 0.0) for index in range(LANES)]


def arrange_row(figures, channel, strip):
    width = figures["lane_width"]
    height = figures["lane_height"]
    die_height = snap_up(height + strip, ROW_HEIGHT)
    while 3 * die_height < LANES * width + channel + PLAN_EAST:
        die_height += ROW_HEIGHT
    die_width = 3 * die_height
    core_top = die_height - TOP_MARGIN_Y
    lanes = row_lanes(width, channel)
    lane_east = lanes[-1] + width
    trunk = (lanes[3] + width, lanes[4])
    bank_y = sram_below(die_height, SRAM_64[1])
    m5 = straps(lanes, trunk)
    return {
        "die_width": die_width,
        "die_height": die_height,
        "lanes": lanes,
        "banks": [(bank_x(x, m5), bank_y, "MY") for x in lanes],
        "history": (history_x(die_width, m5), sram_below(core_top, SRAM_128[1]), "R0"),
        "trunk": trunk,
        "core_pins": trunk_pins(trunk),
        "ripple": (lane_east + 1.0, die_width - 1.0),
        "ring": (20.0, die_height - 90.0),
        "scan_lanes": [(x + 20.0, x + width - 2.0) for x in lanes],
        "scan_top": (lane_east + 1.0, die_width - 18.0),
        "straps": straps(lanes, trunk),
        "summary": f"lanes abutting but for a {channel:.2f} um trunk channel between lanes 3 and 4, "
                   f"strip {die_height - height:.2f} um with {bank_y - height:.2f} um under the tap SRAMs, "
                   f"east column {die_width - lane_east:.2f} um",
    }


def arrange_columns(figures, channel, strip):
    width = figures["lane_width"]
    height = figures["lane_height"]
    die_height = snap_up(height + strip, ROW_HEIGHT)
    die_width = 3 * die_height
    spare = die_width - LANES * width - channel
    west = snap_up(spare / 2, LANE_WIDTH_GRID)
    east = spare - west
    if min(west, east) < 2 * SRAM_64[0] + COLUMN_CHANNEL_MIN:
        sys.exit(f"floorplan: SRAM columns of {west:.2f} and {east:.2f} um leave no channel between them")
    lanes = [west + x for x in row_lanes(width, channel)]
    lane_east = lanes[-1] + width
    trunk = (lanes[3] + width, lanes[4])

    # Two columns at each end, pins facing a channel between them, stacked from the south
    columns = [
        (0.0, "MY"),
        (snap_down(west - SRAM_64[0], SITE_WIDTH), "R0"),
        (snap_up(lane_east, SITE_WIDTH), "MY"),
        (snap_down(die_width - SRAM_64[0], SITE_WIDTH), "R0"),
    ]
    slots = []
    bottom = sram_above(TOP_MARGIN_Y)
    for _ in range(3):
        slots.append(bottom)
        bottom = sram_above(bottom + SRAM_64[1] + SRAM_GAP)
    stack = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0)]
    banks = [(columns[column][0], slots[slot], columns[column][1]) for column, slot in stack]
    history_y = sram_below(die_height, SRAM_128[1])
    if history_y < slots[1]:
        sys.exit("floorplan: the history SRAM does not fit above tap SRAM 7")
    east_channel = (columns[2][0] + SRAM_64[0] + MACRO_HALO + 0.5, columns[3][0] - MACRO_HALO - 0.5)
    return {
        "die_width": die_width,
        "die_height": die_height,
        "lanes": lanes,
        "banks": banks,
        "history": (columns[3][0], history_y, "R0"),
        "trunk": trunk,
        "core_pins": trunk_pins(trunk),
        "ripple": east_channel,
        "ring": (slots[1] + 1.0, history_y - 1.0),
        "scan_lanes": [(x + 2.0, x + width - 2.0) for x in lanes],
        "scan_top": east_channel,
        "straps": straps(lanes, trunk),
        "summary": f"lanes abutting but for a {channel:.2f} um trunk channel between lanes 3 and 4, "
                   f"strip {die_height - height:.2f} um, SRAM columns {west:.2f} um west and {east:.2f} um east",
    }


def top_content(args, figures, plan):
    top_synth = cell_area(args.top_stat)
    top_flops = scan_flops(args.top_netlist)
    top_scan = top_synth + top_flops * SCAN_FLOP_GROWTH
    hold = HOLD_BUFFERS_PER_INPUT * (LANES * SRAM_64_INPUTS + SRAM_128_INPUTS) * HOLD_BUFFER_AREA
    srams = LANES * SRAM_64[0] * SRAM_64[1] + SRAM_128[0] * SRAM_128[1]
    available = plan["die_width"] * plan["die_height"] - LANES * figures["lane_width"] * figures["lane_height"]
    content = {
        "top_synth": top_synth,
        "top_flops": top_flops,
        "top_scan": top_scan,
        "top_placed": top_scan * GROWTH + hold,
        "hold_buffers": hold,
        "srams": srams,
        "top_available": available,
    }
    content["top_utilization"] = (content["top_placed"] + srams) / available
    if content["top_utilization"] > TOP_UTILIZATION:
        sys.exit(f"floorplan: top utilization {content['top_utilization']:.1%} over {TOP_UTILIZATION:.0%}")
    return content


def tcl_list(items):
    return " ".join("{" + " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in item) + "}"
                    for item in items)


def top_files(figures, plan, content, folder):
    area = plan["die_width"] * plan["die_height"]
    notes = [
        f"Die {plan['die_width']:.2f} x {plan['die_height']:.2f} um ({area:.0f} um2), lanes "
        f"{figures['lane_width']:.3f} x {figures['lane_height']:.2f} um,",
        f"{plan['summary']}.",
        f"Top cells {content['top_placed']:.0f} um2 placed ({content['top_scan']:.0f} scan netlist at "
        f"{GROWTH}x, {content['hold_buffers']:.0f} hold buffers), SRAMs {content['srams']:.0f} um2,",
        f"{content['top_utilization']:.1%} of the {content['top_available']:.0f} um2 outside the lanes.",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "floorplan.mk").write_text(
        header("Jitter canceller outline", notes)
        + f"\nexport DIE_AREA = 0 0 {plan['die_width']:.3f} {plan['die_height']:.3f}\n"
        + f"export CORE_AREA = 0 {TOP_MARGIN_Y:.3f} {plan['die_width']:.3f} "
        + f"{plan['die_height'] - TOP_MARGIN_Y:.3f}\n"
    )
    (folder / "floorplan.tcl").write_text(
        header("Jitter canceller macros and pins", notes)
        + TOP_PLAN.format(
            bands=tcl_bands(top_straps(plan)),
            ripple=tcl_concat(TOP_RIPPLE),
            ring=tcl_concat(TOP_RING),
            lanes=" ".join(f"{x:.3f}" for x in plan["lanes"]),
            banks=tcl_list(plan["banks"]),
            history=tcl_list([plan["history"]])[1:-1],
            core_clk=plan["core_pins"][0],
            core_rst_n=plan["core_pins"][1],
            ripple_from=plan["ripple"][0],
            ripple_to=plan["ripple"][1],
            ring_from=plan["ring"][0],
            ring_to=plan["ring"][1],
            scan_lanes=tcl_list(plan["scan_lanes"]),
            scan_from=plan["scan_top"][0],
            scan_to=plan["scan_top"][1],
            scan_en=(plan["trunk"][0] + plan["trunk"][1]) / 2,
        )
    )


def tcl_item(item):
    if isinstance(item, str):
        return item
    if len(item) == 1:
        return f"[bus {item[0]}]"
    return f"[lrange [bus {item[0]}] {item[1]} {item[2]}]"


def tcl_concat(lines):
    rendered = [" ".join(tcl_item(item) for item in line) for line in lines]
    if len(rendered) == 1:
        return f"[concat {rendered[0]}]"
    return "[concat \\\n  " + " \\\n  ".join(rendered) + "]"


def tcl_bands(bands):
    return " ".join(f"{layer} {{{pitch:.3f} {start:.3f} {end:.3f}}}" for layer, (pitch, start, end) in bands.items())


def top_straps(plan):
    pitch, offset = plan["straps"]
    return {"M5": (pitch, offset - STRAP_CLEARANCE, offset + STRAP_PAIR + STRAP_CLEARANCE), "M6": TOP_M6_STRAPS}


# Intended pins
# These functions repeat what the Tcl lists and the procedures of pins.tcl
# do with them, for the pin order check. A change to either side must be
# made on both, and the check on a placed level shows any difference.

def tcl_number(value):
    """A value as Tcl reads it back from the generated script."""
    return float(f"{value:.3f}")


def tcl_round(value):
    return math.floor(abs(value) + 0.5) * (1 if value >= 0 else -1)


def expand(lines, ports):
    """Port names of a pin group, buses lowest bit first; ports maps a bus to its bits and a port to None."""
    names = []
    for line in lines:
        for item in line:
            if isinstance(item, str):
                if item not in ports:
                    raise KeyError(f"no port {item}")
                names.append(item)
                continue
            bits = ports.get(item[0])
            if not bits:
                raise KeyError(f"no bus {item[0]}")
            if len(item) == 3:
                bits = bits[item[1]:item[2] + 1]
            names += [f"{item[0]}[{bit}]" for bit in bits]
    return names


def in_band(layer, edge, position, bands, origin):
    """Whether a position along an edge falls in a strap band of the layer, as in_band in pins.tcl."""
    if layer not in bands:
        return False
    pitch, start, end = bands[layer]
    phase = math.fmod(position - origin[edge], pitch)
    return start <= phase <= end


def clear_of_band(band_layer, layer, edge, position, bands, origin):
    """The nearest track of a layer outside the band that holds a position, as clear_of_band in pins.tcl."""
    pitch, start, end = bands[band_layer]
    offset, track = PIN_TRACKS[layer]
    base = origin[edge] + math.floor((position - origin[edge]) / pitch) * pitch
    below = offset + math.floor((base + start - offset) / track - 1e-6) * track
    above = offset + math.ceil((base + end - offset) / track + 1e-6) * track
    return below if position - below <= above - position else above


def edges_with_pads(margin_y):
    """South and north edges whose outer rail, margin_y inside the die, lies within PAD_REACH of a pin's end."""
    return ("bottom", "top") if margin_y - PIN_LENGTH < PAD_REACH else ()


def pin_at(name, edge, layer, position, bands, origin, over_block=False, pads_near=()):
    """Layer and track position of a pin, as place_pin_at in pins.tcl.

    pads_near names the edges whose outer rail lies within PAD_REACH of a
    pin's inner end, where the grid's via stacks put M3 pads under the M5
    straps: a pin in the M5 band there keeps its layer and moves along the
    edge instead.
    """
    if not over_block:
        if edge in pads_near and layer in ("M3", "M5") and in_band("M5", edge, position, bands, origin):
            position = clear_of_band("M5", layer, edge, position, bands, origin)
        elif in_band(layer, edge, position, bands, origin):
            layer = STRAP_FREE[layer]
    offset, pitch = PIN_TRACKS[layer]
    position = offset + tcl_round((position - offset) / pitch) * pitch
    return {"pin": name, "edge": EDGE_NAMES[edge], "layer": layer, "position": position}


def spread(names, edge, start, end, bands, origin, upper_from=0.0, pads_near=()):
    """Pins spread over a section of an edge, as place_edge in pins.tcl."""
    layers = EDGE_LAYERS[edge]
    step = (end - start) / len(names)
    pins = []
    for index, name in enumerate(names):
        position = start + (index + 0.5) * step
        layer = layers[1] if position < upper_from else layers[index % 2]
        pins.append(pin_at(name, edge, layer, position, bands, origin, pads_near=pads_near))
    return pins


def lane_pin_plan(width, upper_from, ports):
    """Intended pins of the lane: name, edge, layer and position along the edge (um)."""
    width = tcl_number(width)
    upper_from = tcl_number(upper_from)
    bands = {layer: tuple(tcl_number(value) for value in band) for layer, band in LANE_STRAPS.items()}
    origin = {"bottom": LANE_MARGIN_X, "top": LANE_MARGIN_X}
    pads = edges_with_pads(LANE_MARGIN_Y)
    pins = spread(expand(LANE_SOUTH, ports), "bottom", LANE_PIN_INSET, width - LANE_PIN_INSET, bands, origin,
                  pads_near=pads)
    west = expand(LANE_NORTH_WEST, ports)
    east = expand(LANE_NORTH_EAST, ports)
    north_to = width - LANE_PIN_INSET
    split = LANE_NORTH_FROM + (north_to - LANE_NORTH_FROM) * len(west) / (len(west) + len(east))
    pins += spread(west, "top", LANE_NORTH_FROM, split - CORE_CLK_GAP, bands, origin, upper_from, pads)
    pins.append(pin_at("core_clk", "top", "M5", split, bands, origin, pads_near=pads))
    pins += spread(east, "top", split + CORE_CLK_GAP, north_to, bands, origin, upper_from, pads)
    return pins


def top_port(lane_pin, lane):
    """The top's port of a lane's south pin: dsp_votes[3] of lane 2 is dsp2_votes[3], lane_clk is lane_clk2."""
    match = re.match(r"^(dsp|fe)_(\w+)(\[\d+\])?$", lane_pin)
    if match:
        return f"{match.group(1)}{lane}_{match.group(2)}{match.group(3) or ''}"
    return f"{lane_pin}{lane}"


def top_pin_plan(plan, lane_pins, ports):
    """Intended pins of the top; a pin over a lane also names its lane and lane pin."""
    bands = {layer: tuple(tcl_number(value) for value in band) for layer, band in top_straps(plan).items()}
    origin = {"bottom": 0.0, "top": 0.0, "right": TOP_MARGIN_Y}
    pads = edges_with_pads(TOP_MARGIN_Y)
    pins = []
    for lane, place in enumerate(plan["lanes"]):
        for lane_pin in lane_pins:
            if lane_pin["edge"] != "south":
                continue
            pin = pin_at(top_port(lane_pin["pin"], lane), "bottom", lane_pin["layer"],
                         tcl_number(place) + lane_pin["position"], bands, origin, over_block=True)
            pin.update(lane=lane, lane_pin=lane_pin["pin"])
            pins.append(pin)
    core_clk, core_rst_n = plan["core_pins"]
    pins.append(pin_at("core_clk", "bottom", "M5", tcl_number(core_clk), bands, origin, pads_near=pads))
    pins.append(pin_at("core_rst_n", "bottom", "M5", tcl_number(core_rst_n), bands, origin, pads_near=pads))
    pins += spread(expand(TOP_RIPPLE, ports), "bottom", *map(tcl_number, plan["ripple"]), bands, origin,
                   pads_near=pads)
    pins += spread(expand(TOP_RING, ports), "right", *map(tcl_number, plan["ring"]), bands, origin, pads_near=pads)

    # Scan pins by chain, as the loops of TOP_PLAN: each lane's chains, then the top's own
    groups = [(range(LANE_CHAINS * lane, LANE_CHAINS * lane + LANE_CHAINS), span)
              for lane, span in enumerate(plan["scan_lanes"])]
    groups.append((range(LANES * LANE_CHAINS, TOP_CHAINS), plan["scan_top"]))
    for chains, span in groups:
        names = [f"scan_{kind}[{chain}]" for chain in chains for kind in ("in", "out")]
        pins += spread(names, "top", *map(tcl_number, span), bands, origin, pads_near=pads)
    pins.append(pin_at("scan_en", "top", "M5", tcl_number((plan["trunk"][0] + plan["trunk"][1]) / 2), bands, origin,
                       pads_near=pads))
    return pins


LANE_PINS = """
global lane_width lane_height strap_bands
set lane_width {width:.3f}
set lane_height {height:.3f}

# Supply straps (pitch, band to keep clear), as in the platform's grid
set strap_bands {{{bands}}}

source $::env(FLOW_SCRIPTS)/pins.tcl

# South edge, in the neighbours' order: votes, base code, front end
set south {south}
place_edge $south bottom {inset:g} [expr {{$lane_width - {inset:g}}}]

# North edge: broadcast buses west of core_clk, bank and status east of it
set north_west {north_west}
set north_east {north_east}

# Keep M3 pins east of the tap SRAM that the top places above the lane's
# west end, which blocks M1 to M4, and put core_clk where the two groups
# meet, so that each group gets the same pin pitch
set north_from {north_from:.3f}
set north_to [expr {{$lane_width - {inset:g}}}]
set upper_from {upper_from:.3f}
set pins [expr {{[llength $north_west] + [llength $north_east]}}]
set split [expr {{$north_from + ($north_to - $north_from) * [llength $north_west] / $pins}}]
place_edge $north_west top $north_from [expr {{$split - {gap:g}}}] $upper_from
place_pin_at core_clk top M5 $split
place_edge $north_east top [expr {{$split + {gap:g}}}] $north_to $upper_from
"""


TOP_PLAN = """
global strap_bands

# Supply straps (pitch, band to keep clear), as in pdn.tcl
set strap_bands {{{bands}}}

source $::env(FLOW_SCRIPTS)/pins.tcl
set block [ord::get_db_block]

# Lower-left corners (um) of the lanes, the tap SRAMs by lane and the history SRAM
set lane_places {{{lanes}}}
set bank_places {{{banks}}}
set history_place {{{history}}}

# Place a macro in the database
# The lanes reach the die edge below the core and the SRAMs may reach
# above the core's top row, which place_macro refuses. Each SRAM's y lies
# on the M4 pitch, so that its pins stay on the tracks.
proc place_fixed {{inst place}} {{
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [expr {{round($x * 1000)}}] [expr {{round($y * 1000)}}]
  $inst setPlacementStatus FIRM
}}

# Place the lanes in a row on the south edge in R0, then the SRAMs
set placed 0
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  if {{$master eq "canceller_lane" && [regexp {{u_lane([0-7])$}} [$inst getName] -> index]}} {{
    place_fixed $inst [list [lindex $lane_places $index] 0 R0]
  }} elseif {{$master eq "fakeram_256x64" && [regexp {{u_bank([0-7])\\.}} [$inst getName] -> index]}} {{
    place_fixed $inst [lindex $bank_places $index]
  }} elseif {{$master eq "fakeram_256x128"}} {{
    place_fixed $inst $history_place
  }} else {{
    continue
  }}
  incr placed
}}
puts "Floorplan: $placed macros placed"

# South edge: every lane's ports over its own pins, on their layer and track
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] ne "canceller_lane"}} continue
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL" || [llength [$net getBTerms]] != 1}} continue
    set box [$iterm getBBox]
    if {{[$box yMin] > 0}} continue
    set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    place_pin_at [[lindex [$net getBTerms] 0] getName] bottom [$layer getName] \\
      [expr {{([$box xMin] + [$box xMax]) / 2000.0}}] 1
  }}
}}

# Core clock and reset in the channel between lanes 3 and 4
place_pin_at core_clk bottom M5 {core_clk:.3f}
place_pin_at core_rst_n bottom M5 {core_rst_n:.3f}

# Ripple bus at the east end of the south edge, beside the sensor
set ripple {ripple}
place_edge $ripple bottom {ripple_from:.3f} {ripple_to:.3f}

# Register ring on the east edge, below the history SRAM
set ring {ring}
place_edge $ring right {ring_from:.3f} {ring_to:.3f}

# Scan pins on the north edge, each lane's five chains over the lane
set scan_spans {{{scan_lanes}}}
for {{set lane 0}} {{$lane < 8}} {{incr lane}} {{
  set names {{}}
  for {{set chain [expr {{5 * $lane}}]}} {{$chain < 5 * $lane + 5}} {{incr chain}} {{
    lappend names "scan_in\\[$chain\\]" "scan_out\\[$chain\\]"
  }}
  place_edge $names top {{*}}[lindex $scan_spans $lane]
}}
set names {{}}
for {{set chain 40}} {{$chain < 46}} {{incr chain}} {{
  lappend names "scan_in\\[$chain\\]" "scan_out\\[$chain\\]"
}}
place_edge $names top {scan_from:.3f} {scan_to:.3f}
place_pin_at scan_en top M5 {scan_en:.3f}
"""


ARRANGEMENTS = {
    "built": lambda figures, args: arrange_built(figures),
    "row": lambda figures, args: arrange_row(figures, args.trunk_channel, args.strip or PLAN_STRIP),
    "columns": lambda figures, args: arrange_columns(figures, args.trunk_channel, args.strip or COLUMN_STRIP),
}


def add_layout_arguments(parser):
    parser.add_argument("--lane-stat", required=True, help="Yosys statistics of the lane")
    parser.add_argument("--lane-netlist", required=True, help="synthesized lane netlist")
    parser.add_argument("--top-stat", help="Yosys statistics of the top")
    parser.add_argument("--top-netlist", help="synthesized top netlist")
    parser.add_argument("--flow", default="flow", help="folder of the level configurations")
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS), default="built",
                        help="built: channels after every lane; row: lanes abutting with the tap SRAMs "
                             "above them; columns: lanes abutting with the SRAMs in columns at both ends")
    parser.add_argument("--lane-outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="lane outline (um) in place of the derived one")
    parser.add_argument("--trunk-channel", type=float, default=PLAN_TRUNK_CHANNEL,
                        help="channel between lanes 3 and 4 (um), row and columns")
    parser.add_argument("--strip", type=float, help="die height above the lanes (um), row and columns")


# The tap SRAMs sit over the lanes' west ends only in the row arrangements
def north_upper_from(args):
    return 0.5 if args.arrangement == "columns" else NORTH_PINS_FROM


def main():
    parser = argparse.ArgumentParser(description="Derive the lane and top outlines and write their floorplan scripts.")
    add_layout_arguments(parser)
    parser.add_argument("--lane-out", help="write only the lane's files, into this folder")
    parser.add_argument("--top-out", help="write only the top's files, into this folder")
    args = parser.parse_args()

    figures = derive(args)
    print(f"floorplan: lane {figures['lane_width']:.3f} x {figures['lane_height']:.2f} um, "
          f"{figures['lane_utilization']:.1%} utilization")
    plan = ARRANGEMENTS[args.arrangement](figures, args)
    print(f"floorplan: {args.arrangement} die {plan['die_width']:.2f} x {plan['die_height']:.2f} um "
          f"({plan['die_width'] * plan['die_height']:.0f} um2), {plan['summary']}")

    if args.lane_out or not args.top_out:
        lane_files(figures, Path(args.lane_out or Path(args.flow) / "canceller_lane"), north_upper_from(args))
    if args.top_stat and (args.top_out or not args.lane_out):
        content = top_content(args, figures, plan)
        print(f"floorplan: top {content['top_utilization']:.1%} utilization outside the lanes")
        top_files(figures, plan, content, Path(args.top_out or Path(args.flow) / "jitter_canceller"))


if __name__ == "__main__":
    main()
