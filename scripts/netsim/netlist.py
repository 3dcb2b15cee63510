# Gate-level netlists and kit cell models

import glob
import gzip
import os
import re
import subprocess
import tempfile
from pathlib import Path

KIT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_PATTERN = "asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"
VT_FLAVORS = ("LVT", "RVT", "SLVT")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(){},;.=:]|\S")
CONSTANT = re.compile(r"\d+'[bBhHdD]")
KEYWORDS = {"input", "output", "inout", "wire"}

# Clock gate model, which read_liberty leaves out because the cell's function is a statetable
CLOCK_GATE_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
CLOCK_GATE_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Expand a whole vector into its bits, MSB first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name, (port_direction, _) in self.ports.items():
            if port_direction == direction:
                found.extend(self.bits(name))
        return found


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read(path):
    """Parse a flat structural netlist as written by OpenROAD or Yosys."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' near token {position} ('{tokens[position]}')")
        position += 1

    def expression(module):
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression(module))
            position += 1
            return bits
        token = tokens[position]
        position += 1
        if CONSTANT.match(token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")]
            number = int(digits, 16 if value[0] in "hH" else 10)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        return module.bits(identifier(token))

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected a module, found '{tokens[position]}'")
        module = Module(identifier(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ";":
                position += 1
        expect(";")

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in KEYWORDS:
                position += 1
                width = None
                if tokens[position].startswith("[") and ":" in tokens[position]:
                    msb, lsb = tokens[position][1:-1].split(":")
                    width = (int(msb), int(lsb))
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = identifier(tokens[position])
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.ports[name] = (keyword, width)
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = identifier(keyword)
                name = identifier(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = identifier(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def used_cells(modules):
    cells = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules:
                connected = any(pins.values())
                cells[cell] = cells.get(cell, False) or connected
    return cells


def liberty_files():
    files = []
    for flavor in VT_FLAVORS:
        found = sorted(glob.glob(os.path.join(KIT_LIBERTY, LIBERTY_PATTERN.format(vt=flavor))))
        if not found:
            raise NetlistError(f"no {flavor} Liberty in {KIT_LIBERTY}")
        files.extend(found)
    return files


def clock_gate_cells(files):
    """Names of the Liberty cells whose statetable and pins are those of CLOCK_GATE_MODEL."""
    found = []
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", block):
                continue
            name = block.split(")", 1)[0].strip().strip('"')
            pins = dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", block))
            table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{[\s\\]*table\s*:\s*"([^"]*)"', block)
            function = re.search(r'state_function\s*:\s*"([^"]*)"', block)
            if (table and re.sub(r"[\s\\]", "", table.group(1)) == CLOCK_GATE_TABLE
                    and all(pins.get(pin) == "input" for pin in ("CLK", "ENA", "SE")) and pins.get("GCLK") == "output"
                    and function and function.group(1).replace(" ", "") == "CLK&IQ"):
                found.append(name)
    return found


def write_models(cells, target, externals=()):
    """Write Verilog models of the kit cells in cells (name: connected) from the SS Liberty.

    Returns the pin directions of every modelled cell.
    """
    files = liberty_files()
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    with tempfile.TemporaryDirectory() as folder:
        everything = Path(folder) / "cells.v"
        run = subprocess.run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {everything}"],
                             capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode != 0 or not everything.exists():
            raise NetlistError(f"yosys read_liberty failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        library = {}
        for block in re.findall(r"^module .*?^endmodule\n", everything.read_text(), flags=re.S | re.M):
            library[re.match(r"module (\S+)\(", block).group(1)] = block

    for name in clock_gate_cells(files):
        library[name] = CLOCK_GATE_MODEL.format(name=name)
    chosen = []
    for cell, connected in sorted(cells.items()):
        if cell in externals:
            continue
        if cell in library:
            chosen.append(pessimistic_clock(library[cell]))
        elif not connected:
            chosen.append(f"module {cell}();\nendmodule\n")
        else:
            raise NetlistError(f"no model for cell {cell}")

    Path(target).write_text("// Kit cell models, generated by scripts/netsim/netlist.py from the SS Liberty\n"
                            "`timescale 1ns/1ps\n" + "".join(chosen))
    directions = {}
    for block in chosen:
        cell = re.match(r"module (\S+)\(", block).group(1)
        directions[cell] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", block, flags=re.M))
    return directions


def pessimistic_clock(block):
    """Load unknown on a clock edge out of an unknown clock level.

    A gated clock whose enable is unknown rises from 0 to X, which Verilog
    treats as a rising edge, so the flop would capture known data. Loading
    X there keeps the four-state run from hiding an unknown clock enable.
    """
    return re.sub(r"always @\(posedge (\w+)\)\n(\s+)(\w+) <= (\w+);",
                  r"always @(posedge \1)\n\2\3 <= (\1 === 1'b1) ? \4 : 1'bx;", block)


class Graph:
    """Driver and load lookup of one flat module."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.instance = {}
        for cell, name, pins in module.instances:
            self.instance[name] = (cell, pins)
            for pin, bits in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, position)
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source

    def source(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def trace_back(graph, start_bit, stop):
    """Walk a scan path back from start_bit through buffers, inverters and scan flops.

    stop(bit) says whether bit is where the path begins. Returns the flops
    from the path's start to its end, the number of inversions, and the
    start bit or else the (instance, pin, position) that drives the path.
    """
    flops = []
    inversions = 0
    bit = graph.source(start_bit)
    for _ in range(1000000):
        if stop(bit):
            flops.reverse()
            return flops, inversions, bit
        if bit not in graph.driver:
            raise NetlistError(f"{graph.module.name}: net {bit} has no driver on the scan path")
        name, pin, _ = graph.driver[bit]
        cell, pins = graph.instance[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            bit = pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell):
            bit = pins["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            bit = pins["A"][0]
        else:
            flops.reverse()
            return flops, inversions, graph.driver[bit]
        bit = graph.source(bit)
    raise NetlistError(f"{graph.module.name}: scan path from {start_bit} does not end")


def clock_root(graph, bit, roots):
    """Follow a clock net back through buffers, inverters and clock gates to a port in roots."""
    inversions = 0
    bit = graph.source(bit)
    while bit not in roots:
        if bit not in graph.driver:
            return None, inversions
        name, pin, _ = graph.driver[bit]
        cell, pins = graph.instance[name]
        if re.match(r"(BUF|HB)", cell):
            bit = pins["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            bit = pins["A"][0]
        elif cell.startswith("ICG"):
            bit = pins["CLK"][0]
        else:
            return None, inversions
        bit = graph.source(bit)
    return bit, inversions


def read_chain_list(path):
    """Parse scan_chains.txt: index -> (clock, [flop names])."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^chain (\d+) (\S+) (\d+): scan_in\[(\d+)\] (.*) scan_out\[(\d+)\]$", line)
        if not match or match.group(1) != match.group(4) or match.group(1) != match.group(6):
            raise NetlistError(f"{path}:{number}: line not understood")
        flops = match.group(5).split()
        if len(flops) != int(match.group(3)):
            raise NetlistError(f"{path}:{number}: {len(flops)} flops listed, length says {match.group(3)}")
        chains[int(match.group(1))] = (match.group(2), flops)
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def written_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def driving_flop(graph, bit):
    """The flop whose output reaches bit through buffers and inverters."""
    bit = graph.source(bit)
    while bit in graph.driver:
        name, pin, _ = graph.driver[bit]
        cell, pins = graph.instance[name]
        if re.match(r"(BUF|HB|INV)", cell):
            bit = graph.source(pins["A"][0])
        elif re.match(r"(SDF|DFF)", cell):
            return name
        else:
            break
    raise NetlistError(f"{graph.module.name}: no flop drives {bit}")


def read_edits(path):
    """Read netlist edits, one a line.

    chain C flop K pin P VALUE   (flop K of chain C, counted from scan_in)
    port NAME pin P VALUE        (the flop that drives output port NAME)
    VALUE is a constant such as 1'b0, or QN for the flop's own output net.
    """
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 7 and words[0] == "chain" and words[2] == "flop" and words[4] == "pin":
            edits.append(("chain", (int(words[1]), int(words[3])), words[5], words[6]))
        elif len(words) == 5 and words[0] == "port" and words[2] == "pin":
            edits.append(("port", words[1], words[3], words[4]))
        else:
            raise NetlistError(f"{path}:{number}: edit not understood")
    if not edits:
        raise NetlistError(f"{path}: no edits")
    return edits


def apply_edit(text, instance, pin, value):
    """Reconnect one pin of one instance in netlist text."""
    start = re.search(re.escape(written_name(instance)) + r"\s*\(", text)
    if not start:
        raise NetlistError(f"instance {instance} not found in the netlist text")
    end = text.index(");", start.end())
    body = text[start.end():end]
    if value == "QN":
        found = re.search(r"\.QN\(([^)]*)\)", body)
        if not found:
            raise NetlistError(f"instance {instance} has no QN connection")
        value = found.group(1)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({value})", body)
    if count != 1:
        raise NetlistError(f"instance {instance} has no pin {pin}")
    return text[:start.end()] + body + text[end:]
