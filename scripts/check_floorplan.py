#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LANES = 8
CHANNEL_MAX = 12.0
SLVT_MAX = 0.25
LANE_SOUTH = re.compile(r"^(dsp_votes|dsp_code|fe_code)\[\d+\]$|^(lane_clk|lane_rst_n|pi_fclk)$")
TOP_SOUTH = re.compile(r"^(dsp\d_votes|dsp\d_code|fe\d_code|rs_data)\[\d+\]$|^(lane_clk\d|lane_rst_n\d|pi_fclk\d|core_clk|core_rst_n|rs_clk|rs_rst_n)$")
TOP_EAST = re.compile(r"^ring_")
TOP_NORTH = re.compile(r"^scan_")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")
LEVELS = {
    "lane": {"config": "flow/canceller_lane/config.mk", "utilization": 0.58, "top_layer": "M6"},
    "top": {"config": "flow/jitter_canceller/config.mk", "utilization": 0.52, "top_layer": "M7"},
}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if condition:
            print(f"  ok    {message}")
        else:
            print(f"  FAIL  {message}")
            self.failures += 1


def settings(paths):
    """Read the plain 'export NAME = value' lines of the flow settings."""
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
            match = re.match(r"^\s*include\s+(\S+)", line)
            if match:
                found.update(settings([match.group(1)]))
    return found


def dump(odb, edit):
    with tempfile.TemporaryDirectory() as folder:
        target = Path(folder) / "layout.json"
        env = dict(os.environ, LAYOUT_ODB=odb, LAYOUT_JSON=str(target), LAYOUT_EDIT=edit or "")
        run = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/layout_dump.tcl"],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not target.exists():
            sys.exit(f"check_floorplan: layout dump failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(target.read_text())


def layer_index(name):
    return int(name[1:]) if re.match(r"^M\d$", name) else 99


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1] + 0.01:
        return "south"
    if y1 >= die[3] - 0.01:
        return "north"
    if x0 <= die[0] + 0.01:
        return "west"
    if x1 >= die[2] - 0.01:
        return "east"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(check, level, config):
    print("routing layers")
    check.expect(config.get("MIN_ROUTING_LAYER") == "M2", f"lowest signal layer M2 (set {config.get('MIN_ROUTING_LAYER')})")
    top = LEVELS[level]["top_layer"]
    check.expect(config.get("MAX_ROUTING_LAYER") == top, f"highest signal layer {top} (set {config.get('MAX_ROUTING_LAYER')})")


def check_size(check, level, config, layout):
    print("outline and utilization")
    die = layout["die"]
    wanted = [float(value) for value in config["DIE_AREA"].split()]
    check.expect(all(abs(a - b) < 0.002 for a, b in zip(die, wanted)), f"die {die[2]:.3f} x {die[3]:.3f} um as in floorplan.mk")
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in layout["cells"])
    if level == "lane":
        utilization = cell_area / core_area
    else:
        lanes = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1])
                    for m in layout["macros"] if m["master"] == "canceller_lane")
        srams = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1])
                    for m in layout["macros"] if m["master"] != "canceller_lane")
        utilization = (cell_area + srams) / (core_area - lanes)
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        check.expect(abs(ratio - 3.0) < 0.01, f"die aspect {ratio:.3f}:1, 3:1 wanted")
    limit = LEVELS[level]["utilization"]
    check.expect(utilization <= limit, f"utilization {utilization:.1%}, at most {limit:.0%}")

    slvt = sum(1 for master, _, _ in layout["cells"] if master.endswith("_SL"))
    share = slvt / len(layout["cells"])
    check.expect(share <= SLVT_MAX, f"SLVT {slvt} of {len(layout['cells'])} cells ({share:.1%}), at most {SLVT_MAX:.0%}")
    unpowered = sum(1 for _, _, supplies in layout["cells"] if not supplies or None in supplies)
    check.expect(unpowered == 0, f"{unpowered} cells with an unconnected supply pin")


def check_pins(check, level, config, layout):
    print("pins")
    die = layout["die"]
    top = layer_index(LEVELS[level]["top_layer"])
    unplaced = [name for name, pin in layout["ports"].items() if pin is None]
    check.expect(not unplaced, f"every port placed ({len(unplaced)} not)")
    supplies = {name: pin for name, pin in layout["ports"].items() if pin and pin["sig"] in ("POWER", "GROUND")}
    ports = {name: pin for name, pin in layout["ports"].items() if pin and name not in supplies}
    layers = sorted({layer for pin in supplies.values() for layer in pin["layers"]})
    supply_layer = LEVELS[level]["top_layer"]
    check.expect(len(supplies) == 2 and layers == [supply_layer],
                 f"supply pins VDD and VSS on {supply_layer} ({layers})")
    high = [name for name, pin in ports.items() if layer_index(pin["layer"]) > top or layer_index(pin["layer"]) < 2]
    check.expect(not high, f"every pin on M2 to {LEVELS[level]['top_layer']} ({len(high)} not: {high[:4]})")

    wrong = []
    for name, pin in ports.items():
        edge = edge_of(pin["box"], die)
        if level == "lane":
            wanted = "south" if LANE_SOUTH.match(name) else "north"
        elif TOP_SOUTH.match(name):
            wanted = "south"
        elif TOP_EAST.match(name):
            wanted = "east"
        elif TOP_NORTH.match(name):
            wanted = "north"
        else:
            wanted = "?"
        if edge != wanted:
            wrong.append(f"{name} {edge}")
    check.expect(not wrong, f"every pin on its edge ({len(wrong)} not: {wrong[:4]})")

    def west(pattern):
        return [pin["box"][0] for name, pin in ports.items() if re.match(pattern, name)]

    if level == "lane":
        dsp = west(r"^dsp_")
        front = west(r"^(fe_code|pi_fclk|lane_clk|lane_rst_n)")
        check.expect(dsp and front and max(dsp) < min(front), "south edge: DSP bits west of the front-end bits")
        north_layers = {pin["layer"] for name, pin in ports.items() if edge_of(pin["box"], die) == "north"}
        check.expect(north_layers == {"M3", "M5"}, f"north pins spread over M3 and M5 ({sorted(north_layers)})")
    else:
        lanes = {int(m["name"][-1]): m["box"] for m in layout["macros"] if m["master"] == "canceller_lane"}
        for index, box in sorted(lanes.items()):
            dsp = west(rf"^dsp{index}_")
            front = west(rf"^(fe{index}_code|pi_fclk{index}|lane_clk{index}|lane_rst_n{index})")
            inside = all(box[0] <= x <= box[2] for x in dsp + front)
            check.expect(inside and dsp and front and max(dsp) < min(front),
                         f"lane {index} pins over the lane, DSP bits first")
        if 3 in lanes and 4 in lanes:
            core = west(r"^core_(clk|rst_n)$")
            check.expect(core and all(lanes[3][2] <= x <= lanes[4][0] for x in core),
                         "core_clk and core_rst_n in the channel between lanes 3 and 4")
        if 7 in lanes:
            ripple = west(r"^rs_")
            check.expect(ripple and min(ripple) > lanes[7][2], "ripple bus east of lane 7")


def check_macros(check, level, config, layout):
    if level == "lane":
        return
    print("macros and keep-outs")
    die = layout["die"]
    macros = layout["macros"]
    lanes = sorted((m for m in macros if m["master"] == "canceller_lane"), key=lambda m: m["name"])
    check.expect(len(lanes) == LANES, f"{len(lanes)} lanes placed")
    for index, lane in enumerate(lanes):
        box = lane["box"]
        check.expect(lane["orient"] == "R0" and abs(box[1] - die[1]) < 0.01,
                     f"{lane['name']} in R0 on the south edge ({lane['orient']}, y {box[1]:.2f})")
        if index:
            previous = lanes[index - 1]["box"]
            channel = box[0] - previous[2]
            check.expect(-0.001 < channel <= CHANNEL_MAX,
                         f"channel {index - 1}-{index} {channel:.2f} um, abutting or at most {CHANNEL_MAX}")
    srams = [m for m in macros if m["master"].startswith("fakeram")]
    check.expect(len(srams) == LANES + 1, f"{len(srams)} SRAMs placed")
    for sram in srams:
        box = sram["box"]
        check.expect(sram["orient"] in ("R0", "MY"), f"{sram['name']} upright ({sram['orient']})")
        inside = die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]
        check.expect(inside and sram["status"] in ("FIRM", "LOCKED"), f"{sram['name']} inside the die and fixed")
        match = re.search(r"u_bank(\d)\.", sram["name"])
        if match and len(lanes) == LANES:
            lane = lanes[int(match.group(1))]["box"]
            check.expect(lane[0] <= box[0] and box[2] <= lane[2] and box[1] >= lane[3],
                         f"{sram['name']} in the strip above its lane")
        if sram["master"] == "fakeram_256x128" and lanes:
            check.expect(box[0] >= lanes[-1]["box"][2] and die[3] - box[3] < 0.6,
                         "history SRAM in the east column against the north edge")
    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a["box"], b["box"])]
    check.expect(not clashes, f"no macro overlaps another ({clashes[:2]})")
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))

    # Leave out the trunk channel between lanes 3 and 4
    # Its rows lie inside both lanes' keep-outs by design, since the channel
    # is narrower than two halos and holds the core_clk pin buffer.
    trunk = None
    if len(lanes) == LANES:
        trunk = [lanes[3]["box"][2], die[1], lanes[4]["box"][0], lanes[3]["box"][3]]
    crowded = 0
    trunk_cells = 0
    for master, box, _ in layout["cells"]:
        if master.startswith("TAPCELL"):
            continue
        if trunk and trunk[0] <= box[0] and box[2] <= trunk[2] and box[3] <= trunk[3]:
            trunk_cells += 1
            continue
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            zone = [x0 - halo_x + 0.001, y0 - halo_y + 0.001, x1 + halo_x - 0.001, y1 + halo_y - 0.001]
            if overlaps(box, zone):
                crowded += 1
    check.expect(crowded == 0, f"no cell inside a macro keep-out of {halo_x} x {halo_y} um ({crowded} are, "
                 f"{trunk_cells} in the trunk channel left out)")


def check_scan(check, level, config, layout, chains_file):
    print("scan chains")
    flops = layout["flops"]
    ports = layout["ports"]
    wanted = {}
    for entry in config["SCAN_CHAINS"].split():
        index, clock = entry.split(":")
        wanted[int(index)] = clock
    scan = {name: flop for name, flop in flops.items() if flop["master"].startswith("SDF")}
    plain = [name for name, flop in flops.items() if not flop["master"].startswith("SDF")]
    stray = [name for name in plain if not FIRST_STAGE.search(name) and not name.startswith("u_forwarded_clock.")]
    check.expect(not stray, f"every flop but synchronizer first stages and forwarded-clock cells scanned ({len(stray)} not)")
    loose = [name for name, flop in scan.items() if flop["se"] != "port:scan_en"]
    check.expect(not loose, f"every scan enable on scan_en ({len(loose)} not)")

    following = {}
    for name, flop in scan.items():
        following.setdefault(flop["si"], []).append(name)
    seen = set()
    recorded = {}
    if chains_file and Path(chains_file).exists():
        for line in Path(chains_file).read_text().splitlines():
            match = re.match(r"^chain (\d+) (\S+) \d+: (.*)$", line)
            if match:
                recorded[int(match.group(1))] = match.group(3).split()[1:-1]
    for index, clock in sorted(wanted.items()):
        order = []
        current = f"port:scan_in[{index}]"
        while True:
            nexts = following.get(current, [])
            if len(nexts) != 1:
                break
            name = nexts[0]
            if name in order:
                break
            order.append(name)
            current = f"inst:{name}:QN"
        out = ports.get(f"scan_out[{index}]") or {}
        closed = bool(order) and out.get("driver") == f"inst:{order[-1]}:QN"
        check.expect(closed, f"chain {index}: scan_in[{index}] to scan_out[{index}] through {len(order)} flops")
        clocks = {scan[name]["clock"] for name in order}
        check.expect(clocks == {f"port:{clock}"}, f"chain {index} on {clock} alone ({sorted(clocks)[:3]})")
        check.expect(not (order and FIRST_STAGE.search(order[-1])), f"chain {index} ends on no synchronizer first stage")
        if index in recorded:
            check.expect(recorded[index] == order, f"chain {index} as in the scan definition")
        seen.update(order)
    check.expect(len(seen) == len(scan), f"every scan flop in one chain ({len(seen)} of {len(scan)})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--chains", help="scan definition written by the stitching")
    parser.add_argument("--edit", help="Tcl applied to the database before the check")
    parser.add_argument("--config", help="flow settings in place of the level's config.mk")
    args = parser.parse_args()

    config = settings([args.config or LEVELS[args.level]["config"]])
    print(f"check_floorplan: {args.level} from {args.odb}")
    layout = dump(args.odb, args.edit)
    check = Check()
    check_settings(check, args.level, config)
    check_size(check, args.level, config, layout)
    check_pins(check, args.level, config, layout)
    check_macros(check, args.level, config, layout)
    check_scan(check, args.level, config, layout, args.chains)
    if check.failures:
        print(f"check_floorplan: {check.failures} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
