#!/usr/bin/env python3
# Pin order check

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

TABLE_COLUMNS = ["pin", "edge", "layer", "x", "y", "index"]
BLOCK_COLUMNS = ["pin", "block_pin", "layer", "x", "y"]
EDGES = ("south", "north", "west", "east")
MODULES = {"lane": "canceller_lane", "top": "jitter_canceller"}

# A pin may sit this far (um) from its intended place, a tenth of the M3 pitch
POSITION_TOLERANCE = 0.0036
# A die pin over a lane pin must share its centre to the database unit
ABUT_TOLERANCE = 0.0005


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, kind, message):
        self.lines.append(f"{kind}: {message}")
        print(f"  FAIL  {kind}: {message}")


def netlist_ports(path, module):
    """Ports of one module of a Verilog netlist: a bus maps to its bits, lowest first, a port to None."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+\\?{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_pin_order: FAIL  no module {module} in {path}")
    ports = {}
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   match.group(1), re.M):
        for name in declaration.group(4).split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                sys.exit(f"check_pin_order: FAIL  unparsed port declaration {declaration.group(0).strip()!r}")
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                ports[name] = list(range(min(high, low), max(high, low) + 1))
            else:
                ports[name] = None
    if not ports:
        sys.exit(f"check_pin_order: FAIL  no ports of {module} in {path}")
    return ports


def read_rows(path, columns, numbers):
    """Rows of a CSV table with exactly these columns after its note lines; a line that does not parse ends the check."""
    if not Path(path).is_file():
        sys.exit(f"check_pin_order: FAIL  no table {path}")
    lines = Path(path).read_text().splitlines()
    notes = 0
    while notes < len(lines) and lines[notes].startswith("#"):
        notes += 1
    rows = []
    reader = csv.reader(lines[notes:])
    header = next(reader, None)
    if header != columns:
        sys.exit(f"check_pin_order: FAIL  {path} has columns {header}, not {columns}")
    for line, fields in enumerate(reader, start=notes + 2):
        if len(fields) != len(columns):
            sys.exit(f"check_pin_order: FAIL  {path} line {line} has {len(fields)} fields")
        row = dict(zip(columns, fields))
        try:
            for name, kind in numbers.items():
                row[name] = kind(row[name])
        except ValueError:
            sys.exit(f"check_pin_order: FAIL  {path} line {line} does not parse: {','.join(fields)}")
        rows.append(row)
    if not rows:
        sys.exit(f"check_pin_order: FAIL  {path} has no rows")
    return rows


def along(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def check_table(rows, faults):
    """Every port once, and each edge numbered 0 onwards in the order of its positions."""
    seen = Counter(row["pin"] for row in rows)
    for name, count in sorted(seen.items()):
        if count > 1:
            faults.add("duplicate", f"{name} has {count} rows")
    for edge in EDGES:
        group = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["index"])
        if [row["index"] for row in group] != list(range(len(group))):
            faults.add("index", f"the {edge} edge is not numbered 0 to {len(group) - 1}")
            continue
        for before, after in zip(group, group[1:]):
            if along(after) <= along(before):
                faults.add("index", f"{after['pin']} (index {after['index']}) is not beyond {before['pin']}")


def compare(rows, intended, faults):
    table = {row["pin"]: row for row in rows}
    plan = {pin["pin"]: pin for pin in intended}

    # Missing, extra and misplaced pins
    for name, pin in plan.items():
        if name not in table:
            faults.add("missing", f"{name} ({pin['edge']}, {pin['layer']}) is not in the table")
        elif table[name]["edge"] not in EDGES:
            faults.add("missing", f"{name} has no pin on an edge ({table[name]['edge']})")
    for name, row in table.items():
        if name not in plan:
            faults.add("extra", f"{name} ({row['edge']}, {row['layer']}, index {row['index']}) is not in the plan")
    common = [name for name in plan if name in table and table[name]["edge"] in EDGES]
    for name in common:
        row, pin = table[name], plan[name]
        if row["edge"] != pin["edge"]:
            faults.add("edge", f"{name} is on the {row['edge']} edge, intended {pin['edge']}")
        elif row["layer"] != pin["layer"]:
            faults.add("layer", f"{name} is on {row['layer']}, intended {pin['layer']} ({row['edge']} index {row['index']})")

    # Order along each edge, over the pins that both place on it
    deviation = {}
    for edge in EDGES:
        shared = {name for name in common if table[name]["edge"] == edge == plan[name]["edge"]}
        placed = sorted(shared, key=lambda name: table[name]["index"])
        wanted = sorted(shared, key=lambda name: plan[name]["position"])
        for have, want in zip(placed, wanted):
            if have != want:
                faults.add("order", f"{edge} index {table[have]['index']} holds {have}, intended {want}")
        for name in wanted:
            offset = abs(along(table[name]) - plan[name]["position"])
            deviation[edge] = max(deviation.get(edge, 0.0), offset)
            if offset > POSITION_TOLERANCE:
                faults.add("position", f"{name} at {along(table[name]):.4f} um, intended {plan[name]['position']:.4f} um")
    return deviation


def check_abutment(rows, block_rows, intended, faults):
    """Each die pin over a lane sits on the lane pin that its net reaches, on that pin's layer."""
    table = {row["pin"]: row for row in rows}
    blocks = {}
    for row in block_rows:
        if row["pin"] in blocks:
            faults.add("abutment", f"{row['pin']} reaches {blocks[row['pin']]['block_pin']} and {row['block_pin']}")
        blocks[row["pin"]] = row
    over_lanes = {pin["pin"]: pin for pin in intended if "lane" in pin}
    for name, pin in over_lanes.items():
        block = blocks.get(name)
        wanted = f"u_lane{pin['lane']}/{pin['lane_pin']}"
        if block is None:
            faults.add("abutment", f"{name} reaches no lane pin on the south edge, intended {wanted}")
            continue
        if block["block_pin"] != wanted:
            faults.add("abutment", f"{name} reaches {block['block_pin']}, intended {wanted}")
        row = table.get(name)
        if row is None or row["edge"] != "south":
            continue
        if block["layer"] != row["layer"] or abs(block["x"] - row["x"]) > ABUT_TOLERANCE:
            faults.add("abutment", f"{name} on {row['layer']} at x {row['x']:.4f} um is not on "
                                   f"{block['block_pin']} on {block['layer']} at x {block['x']:.4f} um")
    for name in blocks:
        if name not in over_lanes:
            faults.add("abutment", f"{name} reaches {blocks[name]['block_pin']}, which the plan does not place over a lane")
    return len(over_lanes)


def main():
    parser = argparse.ArgumentParser(description="Compare a level's pin table with the floorplan generator's pin plan.")
    parser.add_argument("level", choices=sorted(MODULES))
    parser.add_argument("table", help="pin table of the level (scripts/pin_order.tcl)")
    parser.add_argument("--block-pins", help="the top's lane pins on the south edge (scripts/pin_order.tcl)")
    floorplan.add_layout_arguments(parser)
    args = parser.parse_args()
    if args.level == "top" and not (args.top_netlist and args.block_pins):
        parser.error("the top needs --top-netlist and --block-pins")

    # Intended pins from the generator's own lists and layout
    figures = floorplan.derive(args)
    lane_ports = netlist_ports(args.lane_netlist, MODULES["lane"])
    try:
        intended = floorplan.lane_pin_plan(figures["lane_width"], floorplan.north_upper_from(args), lane_ports)
        if args.level == "top":
            plan = floorplan.ARRANGEMENTS[args.arrangement](figures, args)
            top_ports = netlist_ports(args.top_netlist, MODULES["top"])
            intended = floorplan.top_pin_plan(plan, intended, top_ports)
    except KeyError as error:
        sys.exit(f"check_pin_order: FAIL  the netlist lacks a port of the pin plan: {error.args[0]}")
    print(f"check_pin_order: {args.level}, lane {figures['lane_width']:.3f} x {figures['lane_height']:.2f} um, "
          f"{args.arrangement} arrangement, {len(intended)} pins intended")

    rows = read_rows(args.table, TABLE_COLUMNS, {"x": float, "y": float, "index": int})
    print(f"check_pin_order: {len(rows)} pins in {args.table}")
    faults = Faults()
    check_table(rows, faults)
    deviation = compare(rows, intended, faults)
    if args.level == "top":
        block_rows = read_rows(args.block_pins, BLOCK_COLUMNS, {"x": float, "y": float})
        over_lanes = check_abutment(rows, block_rows, intended, faults)
        print(f"check_pin_order: {len(block_rows)} lane pins on the south edge for {over_lanes} die pins over the lanes")

    # Pins by edge and layer
    counts = Counter((row["edge"], row["layer"]) for row in rows)
    for edge in sorted({edge for edge, _ in counts}, key=lambda edge: (edge not in EDGES, edge)):
        layers = ", ".join(f"{layer} {count}" for (side, layer), count in sorted(counts.items()) if side == edge)
        spread = f", largest offset from plan {deviation[edge]:.4f} um" if edge in deviation else ""
        print(f"check_pin_order: {edge:5s} {layers}{spread}")

    if faults.lines:
        kinds = Counter(line.split(":")[0] for line in faults.lines)
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        plural = "s" if len(faults.lines) > 1 else ""
        print(f"check_pin_order: FAIL  {args.level} pin order, {len(faults.lines)} fault{plural} ({summary})")
        sys.exit(1)
    print(f"check_pin_order: PASS  {args.level} pin order, {len(rows)} pins as intended")


if __name__ == "__main__":
    main()
