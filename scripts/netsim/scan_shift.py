#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LANES = 8
LANE_CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "lane_clk"}
TOP_CHAINS = {40: "core_clk", 41: "core_clk", 42: "core_clk", 43: "core_clk", 44: "rs_clk", 45: "ring_clk"}
TOP_CLOCKS = {"core_clk", "rs_clk", "ring_clk"} | {f"lane_clk{lane}" for lane in range(LANES)}
FAKERAMS = ["sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv"]
TESTBENCH = {"lane": "tb/netsim/lane_scan_tb.sv", "top": "tb/netsim/top_scan_tb.sv"}

# Compare this many shift cycles after the longest chain has filled
COMPARED = 256


def fail(message):
    print(f"scan-shift: FAIL  {message}")
    sys.exit(1)


def step(message):
    print(f"scan-shift: {message}", flush=True)


def check_clocks(graph, flops, clock, roots, where):
    for flop in flops:
        _, pins = graph.instance[flop]
        root, inversions = netlist.clock_root(graph, pins["CLK"][0], roots)
        if root != clock or inversions % 2:
            edge = "falling" if inversions % 2 else "rising"
            fail(f"{where}: flop {flop} is clocked by {root} ({edge} edge), chain clock is {clock}")


def check_listed(chain, clock, flops, listed, where):
    if chain not in listed:
        fail(f"{where}: chain {chain} missing from the chain list")
    listed_clock, listed_flops = listed[chain]
    if listed_clock != clock:
        fail(f"{where}: chain {chain} is listed on {listed_clock}, expected {clock}")
    if listed_flops != flops:
        first = next((index for index, pair in enumerate(zip(listed_flops, flops)) if pair[0] != pair[1]),
                     min(len(flops), len(listed_flops)))
        found = flops[first] if first < len(flops) else "the chain end"
        expected = listed_flops[first] if first < len(listed_flops) else "the chain end"
        unlisted = len(set(flops) - set(listed_flops))
        missing = len(set(listed_flops) - set(flops))
        fail(f"{where}: chain {chain} differs from the chain list at flop {first}, netlist {found}, list {expected} "
             f"(netlist {len(flops)} flops, list {len(listed_flops)}, {unlisted} on the chain but not listed, "
             f"{missing} listed but not on the chain)")


def lane_chains(lane, directions, listed):
    """Trace each lane chain in the lane netlist: index -> (flops, inversions)."""
    graph = netlist.Graph(lane, directions)
    chains = {}
    for chain, clock in LANE_CHAINS.items():
        start = f"scan_in[{chain}]"
        flops, inversions, end = netlist.trace_back(graph, f"scan_out[{chain}]", lambda bit, start=start: bit == start)
        if end != start:
            fail(f"lane: scan_out[{chain}] traces back to {end}, not to {start}")
        if not flops:
            fail(f"lane: chain {chain} has no flops")
        check_clocks(graph, flops, clock, {"core_clk", "lane_clk"}, "lane")
        check_listed(chain, clock, flops, listed, "lane")
        chains[chain] = (flops, inversions)
        step(f"lane chain {chain} on {clock}: {len(flops)} flops, {'inverting' if inversions % 2 else 'non-inverting'}, "
             "matches the chain list")
    return chains


def top_chains(top, lane, directions, lane_traced, listed):
    """Trace the 46 top chains through the lane instances: index -> (flops, inversions)."""
    graph = netlist.Graph(top, directions)
    lane_msb = lane.widths["scan_out"][0]
    chains = {}
    for chain in range(5 * LANES + len(TOP_CHAINS)):
        start = f"scan_in[{chain}]"
        bit = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        lanes_passed = []
        while True:
            found, found_inversions, end = netlist.trace_back(graph, bit, lambda bit, start=start: bit == start)
            flops = found + flops
            inversions += found_inversions
            if end == start:
                break
            name, pin, position = end
            cell, pins = graph.instance[name]
            if cell != "canceller_lane" or pin != "scan_out":
                fail(f"top: chain {chain} runs into {name} ({cell}) pin {pin}")
            lane_chain = lane_msb - position
            lane_flops, lane_inversions = lane_traced[lane_chain]
            flops = [f"{name}/{flop}" for flop in lane_flops] + flops
            inversions += lane_inversions
            lanes_passed.append((name, lane_chain))
            bit = pins["scan_in"][position]

        if chain < 5 * LANES:
            expected = [(f"u_lane{chain // 5}", chain % 5)]
            if lanes_passed != expected:
                fail(f"top: chain {chain} passes {lanes_passed}, expected {expected}")
            if len(flops) != len(lane_traced[chain % 5][0]):
                fail(f"top: chain {chain} has flops of the top's own besides u_lane{chain // 5}")
            _, pins = graph.instance[f"u_lane{chain // 5}"]
            clock = "core_clk" if chain % 5 < 4 else f"lane_clk{chain // 5}"
            port = "core_clk" if chain % 5 < 4 else "lane_clk"
            root, clock_inversions = netlist.clock_root(graph, pins[port][0], TOP_CLOCKS)
            if root != clock or clock_inversions % 2:
                fail(f"top: u_lane{chain // 5} {port} comes from {root}, expected {clock}")
        else:
            clock = TOP_CHAINS[chain]
            if lanes_passed:
                fail(f"top: chain {chain} passes a lane ({lanes_passed})")
            if not flops:
                fail(f"top: chain {chain} has no flops")
            check_clocks(graph, flops, clock, TOP_CLOCKS, "top")
            check_listed(chain, clock, flops, listed, "top")
        chains[chain] = (flops, inversions)
        step(f"top chain {chain} on {clock}: {len(flops)} flops, {'inverting' if inversions % 2 else 'non-inverting'}"
             + ("" if chain < 5 * LANES else ", matches the chain list"))
    return chains


def compare(trace_path, chains, count):
    """Check scan_out against scan_in delayed by each chain's length: chain -> (measured length, inverted, misses)."""
    lines = Path(trace_path).read_text().split()
    if len(lines) != 2 * count:
        fail(f"{trace_path}: {len(lines) // 2} shift cycles recorded, {count} expected")
    width = len(lines[0])
    results = {}
    for chain, (flops, inversions) in chains.items():
        column = width - 1 - chain
        pattern = [int(lines[2 * cycle][column]) for cycle in range(count)]
        seen = [int(lines[2 * cycle + 1][column]) for cycle in range(count)]
        length = len(flops)
        inverted = inversions % 2
        misses = sum(seen[cycle] != pattern[cycle - length] ^ inverted for cycle in range(length, count))

        # Find the delay that the netlist really shows
        measured = None
        for delay in range(1, count - COMPARED + 1):
            for polarity in (0, 1):
                if all(seen[cycle] == pattern[cycle - delay] ^ polarity for cycle in range(delay, count)):
                    measured = (delay, polarity)
                    break
            if measured:
                break
        results[chain] = (measured, misses)
    return results


def chain_flop(traced, level, chain, position):
    if level != "lane":
        raise netlist.NetlistError("chain edits apply to the lane level")
    flops, _ = traced[chain]
    if position >= len(flops):
        raise netlist.NetlistError(f"chain {chain} has {len(flops)} flops, no flop {position}")
    return flops[position]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="netlist edits to apply to the lane netlist first")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    inputs = [args.lane_netlist, args.lane_chains, TESTBENCH[args.level]]
    if args.level == "top":
        if not args.top_netlist or not args.top_chains:
            fail("the top needs --top-netlist and --top-chains")
        inputs += [args.top_netlist, args.top_chains] + FAKERAMS
    if args.edit:
        inputs.append(args.edit)
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    for tool in ("yosys", "verilator"):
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
        step("generating cell models from the kit Liberty")
        cells = netlist.used_cells(modules)
        directions = netlist.write_models(cells, out / "cells.v", externals={"fakeram_256x64", "fakeram_256x128"})
        directions["canceller_lane"] = {name: kind for name, (kind, _) in lane.ports.items()}
        step(f"{len(directions) - 1} cell types modelled")

        # Trace the chains in the netlists
        lane_listed = netlist.read_chain_list(args.lane_chains)
        traced = lane_chains(lane, directions, lane_listed)
        if args.level == "top":
            top_listed = netlist.read_chain_list(args.top_chains)
            traced = top_chains(modules["jitter_canceller"], lane, directions, traced, top_listed)

        # Apply the edits to a copy of the lane netlist
        lane_source = out / "canceller_lane.v"
        if args.edit:
            lane_graph = netlist.Graph(lane, directions)
            for kind, target, pin, value in netlist.read_edits(args.edit):
                if kind == "chain":
                    chain, position = target
                    instance = chain_flop(traced, args.level, chain, position)
                else:
                    instance = netlist.driving_flop(lane_graph, target)
                step(f"edit: {instance} pin {pin} to {value}")
                lane_text = netlist.apply_edit(lane_text, instance, pin, value)
        lane_source.write_text(lane_text)
    except netlist.NetlistError as error:
        fail(str(error))

    # Build the simulation
    sources = [str(out / "cells.v"), str(lane_source)]
    if args.level == "top":
        sources += FAKERAMS + [args.top_netlist]
    sources.append(TESTBENCH[args.level])
    top_name = Path(TESTBENCH[args.level]).stem
    step(f"building with Verilator on {args.threads} threads")
    started = time.time()
    # Compile the model unoptimized: the shift itself takes under a second,
    # and optimizing the generated C++ takes minutes at the top.
    command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", top_name,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(out / "obj"), "-o", top_name,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    with open(out / "build.log", "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        fail(f"Verilator build failed, see {out / 'build.log'}")
    step(f"built in {time.time() - started:.0f} s")

    # Shift through every chain
    count = max(len(flops) for flops, _ in traced.values()) + COMPARED
    trace = out / "shift.txt"
    step(f"shifting {count} cycles with scan_en high, every clock at 100 MHz")
    started = time.time()
    with open(out / "run.log", "w") as log:
        run = subprocess.run([str(out / "obj" / top_name), f"+cycles={count}", f"+trace={trace}",
                              f"+verilator+seed+{args.seed}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not trace.is_file():
        fail(f"simulation failed, see {out / 'run.log'}")
    step(f"simulated in {time.time() - started:.0f} s")

    # Compare scan_out with the delayed pattern
    results = compare(trace, traced, count)
    passed = 0
    for chain in sorted(traced):
        flops, inversions = traced[chain]
        measured, misses = results[chain]
        expected = f"{len(flops)} {'inverting' if inversions % 2 else 'non-inverting'}"
        shown = "no delay matches" if not measured else \
            f"{measured[0]} {'inverting' if measured[1] else 'non-inverting'}"
        verdict = "ok  " if misses == 0 and measured == (len(flops), inversions % 2) else "FAIL"
        passed += verdict == "ok  "
        print(f"  {verdict}  chain {chain:2d}: expected {expected}, shifted {shown}, {misses} of "
              f"{count - len(flops)} bits wrong")
    total = len(traced)
    if passed != total:
        print(f"scan-shift: FAIL  {args.level}: {total - passed} of {total} chains shift wrongly")
        sys.exit(1)
    flop_count = sum(len(flops) for flops, _ in traced.values())
    print(f"scan-shift: PASS  {args.level}: {total} of {total} chains shift ({flop_count} scan flops, "
          f"longest {count - COMPARED})")


if __name__ == "__main__":
    main()
