#!/usr/bin/env python3
# Four-state reset simulation of a netlist

import argparse
import math
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

FAKERAMS = ["sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv"]
TESTBENCH = {"lane": "tb/netsim/lane_reset_tb.sv", "top": "tb/netsim/top_reset_tb.sv"}


def fail(message):
    print(f"reset-x: FAIL  {message}")
    sys.exit(1)


def step(message):
    print(f"reset-x: {message}", flush=True)


def edges(clock, until):
    """Rising edges of clock (period, phase) up to and including time until."""
    period, phase = clock
    if until < phase:
        return 0
    return math.floor((until - phase) / period + 1e-9) + 1


def parse(log):
    """Read the testbench's report lines."""
    report = {"clock": {}, "reset": {}, "output": []}
    for line in log.splitlines():
        words = line.split()
        if not words or words[0] not in ("end", "clock", "reset", "output"):
            continue
        try:
            if words[0] == "end" and len(words) == 2:
                report["end"] = float(words[1])
            elif words[0] == "clock" and len(words) == 4:
                report["clock"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "reset" and len(words) == 4:
                report["reset"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "output" and len(words) == 5:
                known = None if words[4] == "unknown" else float(words[4])
                report["output"].append((words[1], words[2], words[3], known))
            else:
                fail(f"testbench line not understood: {line}")
        except ValueError:
            fail(f"testbench line not understood: {line}")
    if "end" not in report:
        fail("testbench reported no end line")
    if not report["output"]:
        fail("testbench reported no outputs")
    return report


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="netlist edits to apply to the lane netlist first")
    args = parser.parse_args()

    inputs = [args.lane_netlist, TESTBENCH[args.level]]
    if args.level == "top":
        if not args.top_netlist:
            fail("the top needs --top-netlist")
        inputs += [args.top_netlist] + FAKERAMS
    if args.edit:
        inputs.append(args.edit)
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"tool {tool} not found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        # Read the netlists
        step(f"reading {args.lane_netlist}")
        lane_text = Path(args.lane_netlist).read_text()
        modules = netlist.read(args.lane_netlist)
        if "canceller_lane" not in modules:
            fail(f"{args.lane_netlist} holds no module canceller_lane")
        lane = modules["canceller_lane"]
        if args.level == "top":
            step(f"reading {args.top_netlist}")
            top_modules = netlist.read(args.top_netlist)
            if "jitter_canceller" not in top_modules:
                fail(f"{args.top_netlist} holds no module jitter_canceller")
            top_modules.pop("canceller_lane", None)
            modules.update(top_modules)

        # Generate the cell models
        step("generating four-state cell models from the kit Liberty")
        cells = netlist.used_cells(modules)
        directions = netlist.write_models(cells, out / "cells.v", externals={"fakeram_256x64", "fakeram_256x128"})
        step(f"{len(directions)} cell types modelled")

        # Apply the edits to a copy of the lane netlist
        if args.edit:
            lane_graph = netlist.Graph(lane, directions)
            for kind, target, pin, value in netlist.read_edits(args.edit):
                if kind != "port":
                    raise netlist.NetlistError("the reset check takes port edits only")
                instance = netlist.driving_flop(lane_graph, target)
                step(f"edit: {instance} pin {pin} to {value}")
                lane_text = netlist.apply_edit(lane_text, instance, pin, value)
        lane_source = out / "canceller_lane.v"
        lane_source.write_text(lane_text)
    except netlist.NetlistError as error:
        fail(str(error))

    # Compile with Icarus
    sources = [str(out / "cells.v"), str(lane_source)]
    if args.level == "top":
        sources += FAKERAMS + [args.top_netlist]
    sources.append(TESTBENCH[args.level])
    top_name = Path(TESTBENCH[args.level]).stem
    step("compiling with Icarus")
    started = time.time()
    compiled = out / f"{top_name}.vvp"
    with open(out / "compile.log", "w") as log:
        build = subprocess.run(["iverilog", "-g2012", "-s", top_name, "-o", str(compiled)] + sources,
                               stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0 or not compiled.is_file():
        fail(f"Icarus compile failed, see {out / 'compile.log'}")
    step(f"compiled in {time.time() - started:.0f} s")

    # Run from every flop unknown through the resets
    step("simulating from an unknown state through the resets")
    started = time.time()
    run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^(ERROR|FATAL)", run.stdout, flags=re.M):
        fail(f"simulation failed, see {out / 'run.log'}")
    step(f"simulated in {time.time() - started:.0f} s")
    report = parse(run.stdout)
    ring_bytes = re.findall(r"^ring byte (\S+)", run.stdout, flags=re.M)
    if ring_bytes:
        step(f"ring response bytes: {' '.join(ring_bytes)}")

    # Judge each output against the release of its own reset
    late = 0
    worst = None
    for name, clock_name, reset_name, known in report["output"]:
        if clock_name not in report["clock"] or reset_name not in report["reset"]:
            fail(f"output {name}: clock {clock_name} or reset {reset_name} not reported")
        clock = report["clock"][clock_name]
        asserted, released = report["reset"][reset_name]
        if known is None:
            print(f"  FAIL  {name:16s} still unknown at the end of the run")
            late += 1
            continue
        known_edge = edges(clock, known) - edges(clock, asserted)
        reset_edges = edges(clock, released) - edges(clock, asserted)
        verdict = "ok  " if known <= released else "FAIL"
        late += verdict == "FAIL"
        print(f"  {verdict}  {name:16s} known from {clock_name} edge {known_edge} of reset, "
              f"{reset_name} released after edge {reset_edges}")
        margin = reset_edges - known_edge
        if worst is None or margin < worst[0]:
            worst = (margin, name, clock_name)

    total = len(report["output"])
    if late:
        print(f"reset-x: FAIL  {args.level}: {late} of {total} control outputs unknown after reset")
        sys.exit(1)
    print(f"reset-x: PASS  {args.level}: {total} of {total} control outputs known at reset release "
          f"(least margin {worst[0]} {worst[2]} edges, {worst[1]})")


if __name__ == "__main__":
    main()
