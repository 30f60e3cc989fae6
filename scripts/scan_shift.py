#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import collections
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import time

from readers import KIT, CheckError, Design, pick_top, read_lef_macros, read_text, read_verilog, run_check, verdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(KIT, "lib", "NLDM")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

PERIOD_NS = 10
EXTRA_BITS = 64
SEED = 20261220
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n")

# Tile chains at the top pass scan_in[8t+c] through tile t, chain c.
TILES = ["u_tile_w0", "u_tile_w1", "u_tile_w2", "u_tile_w3",
         "u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]
TILE_CHAINS = 8


# ----------------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]")


def parse_function(text):
    """Liberty function to a tree of ("var", name), ("const", bit), ("not", x) or (op, x, y)."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("^", node, primary())
        return node

    # A space between two operands is an AND too.
    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^", "'"):
            if peek() in ("*", "&"):
                take()
            node = ("&", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("|", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"unparsed Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    first = evaluate(tree[1], values)
    second = evaluate(tree[2], values)
    return {"&": first & second, "|": first | second, "^": first ^ second}[kind]


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    return f"({verilog_of(tree[1])} {kind} {verilog_of(tree[2])})"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.icg = None
        self.icg_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")


def read_liberty(path, wanted):
    """Pins, functions and state of the wanted cells of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    group = None
    group_depth = None
    with opener(path, "rt") as handle:
        for line in handle:
            opened = GROUP.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                if kind == "cell":
                    cell = Cell(argument) if argument in wanted else None
                    cell_depth = depth + 1
                    if cell:
                        cells[argument] = cell
                elif cell and depth == cell_depth and kind in ("pin", "ff", "latch", "statetable"):
                    group = (kind, argument)
                    group_depth = depth + 1
                    if kind in ("ff", "latch"):
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = {"kind": kind, "names": names}
            elif cell and group and depth == group_depth:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, argument = group
                    if kind == "pin":
                        if key == "direction":
                            cell.pins[argument] = value
                        elif key in ("function", "state_function"):
                            cell.functions[argument] = value
                        elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                     "clock_gate_out_pin") and value == "true":
                            cell.icg_pins[key] = argument
                    elif kind in ("ff", "latch"):
                        cell.state[key] = value
            elif cell and depth == cell_depth:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.icg = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if group and depth < group_depth:
                group = None
            if cell and depth < cell_depth:
                cell = None
    return cells


def liberty_cells(masters):
    """Liberty cells for every kit master in the netlist, each from its own flavour's files."""
    wanted = collections.defaultdict(set)
    for master in masters:
        match = CELL_NAME.match(master)
        if match:
            wanted[FLAVOURS[match.group(2)]].add(master)
    cells = {}
    for flavour, names in sorted(wanted.items()):
        paths = sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")))
        paths = [path for path in paths if "FAKE" not in path]
        if not paths:
            raise CheckError(f"no {flavour} Liberty in {LIBERTY}")
        for path in paths:
            cells.update(read_liberty(path, names))
    for cell in cells.values():
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise CheckError(f"{cell.name} output {pin} has no function in Liberty")
    return cells


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_model(cell):
    pins = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    # Integrated clock gate
    if cell.icg is not None:
        if cell.icg != "latch_posedge_precontrol":
            raise CheckError(f"{cell.name}: clock gate type {cell.icg} is not modelled")
        clock = cell.icg_pins.get("clock_gate_clock_pin")
        enable = cell.icg_pins.get("clock_gate_enable_pin")
        test = cell.icg_pins.get("clock_gate_test_pin")
        if not (clock and enable and test):
            raise CheckError(f"{cell.name}: clock gate pins not named in Liberty")
        lines += ["  reg IQ;", f"  always_latch if (!{clock}) IQ = {enable} | {test};"]

    # Flip-flop or latch
    elif cell.state is not None:
        state = cell.state
        names = state["names"]
        lines.append(f"  reg {names[0]};")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")
        if state["kind"] == "ff":
            if "clocked_on" not in state or "next_state" not in state:
                raise CheckError(f"{cell.name}: flip-flop without clocked_on or next_state")
            lines.append(f"  wire clocked = {verilog_of(parse_function(state['clocked_on']))};")
            lines.append(f"  wire next_state = {verilog_of(parse_function(state['next_state']))};")
            events = ["posedge clocked"]
            body = "next_state"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in state:
                    lines.append(f"  wire {key} = {verilog_of(parse_function(state[key]))};")
                    events.append(f"posedge {key}")
                    body = f"{key} ? {value} : ({body})"
            if "clear" in state and "preset" in state:
                both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1"))
                if both is None:
                    raise CheckError(f"{cell.name}: clear and preset together not modelled")
                body = f"(clear && preset) ? {both} : ({body})"
            lines.append(f"  always @({' or '.join(events)}) {names[0]} <= {body};")
        else:
            if "enable" not in state or "data_in" not in state or "clear" in state or "preset" in state:
                raise CheckError(f"{cell.name}: latch form not modelled")
            enable = verilog_of(parse_function(state["enable"]))
            data = verilog_of(parse_function(state["data_in"]))
            lines.append(f"  always_latch if ({enable}) {names[0]} = {data};")

    # Outputs
    for pin in cell.outputs():
        lines.append(f"  assign {pin} = {verilog_of(parse_function(cell.functions[pin]))};")
    lines += ["endmodule", ""]
    return lines


def macro_stub(name, macro):
    """A hard macro's scan_in[k] reaches its scan_out[k] through one flop on clk; other outputs are 0."""
    buses = collections.defaultdict(list)
    directions = {}
    for pin, direction in macro["pins"].items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses[base].append(index)
        directions[base] = direction
    ports = sorted(buses)
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[directions[port]]
        indices = buses[port]
        vector = f"[{max(indices)}:0] " if indices != [None] else ""
        lines.append(f"  {direction} {vector}{port};")
    scan = "scan_in" in buses and "scan_out" in buses
    if scan:
        if "clk" not in buses:
            raise CheckError(f"macro {name} has scan pins but no clk")
        width = max(buses["scan_out"]) + 1
        lines += [f"  reg [{width - 1}:0] shift;",
                  f"  always @(posedge clk) shift <= scan_in[{width - 1}:0];",
                  "  assign scan_out = shift;"]
    for port in ports:
        if directions[port] == "OUTPUT" and not (scan and port == "scan_out"):
            lines.append(f"  assign {port} = '0;")
    lines += ["endmodule", ""]
    return lines


# ----------------------------------------------------------------------------
# Chains table
# ----------------------------------------------------------------------------

PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_chains(path, text):
    chains = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words == ["chain", "domain", "scan_in", "scan_out", "flops"]:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[4].isdigit():
            raise CheckError(f"{path} line {number}: unparsed '{line.strip()}'")
        ends = []
        for word in words[2:4]:
            match = PORT_BIT.match(word)
            if not match:
                raise CheckError(f"{path} line {number}: unparsed port bit '{word}'")
            ends.append((match.group(1), int(match.group(2))))
        chains.append({"name": f"chain {words[0]} ({words[1]}, {words[2]} to {words[3]})",
                       "domain": words[1], "scan_in": ends[0], "scan_out": ends[1], "flops": int(words[4])})
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, module, cells, macros):
        self.design = design
        self.module = module
        self.cells = cells
        self.macros = macros
        find = design.find
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for index, (path, master, pins) in enumerate(design.leaves):
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for position, net in enumerate(nets):
                    # Bus pins of a macro are connected most significant bit first.
                    bit = len(nets) - 1 - position
                    if direction == "input":
                        self.loads[find(net)].append((index, pin, bit))
                    elif direction == "output":
                        self.outputs[(index, pin, bit)] = find(net)
        self.port_nets = {}
        for port, (direction, nets) in design.ports.items():
            for bit, net in zip(self.port_bits(port), nets):
                if direction == "output":
                    self.loads[find(net)].append((None, port, bit))
                self.port_nets[(port, bit)] = find(net)

        # Drivers, for tracing scan enables back to their port
        self.drivers = collections.defaultdict(list)
        for (index, pin, _), driven in self.outputs.items():
            self.drivers[driven].append((index, pin))
        for (port, bit), driven in self.port_nets.items():
            if design.ports[port][0] == "input":
                self.drivers[driven].append((None, port))
        for value, constant in design.constants.items():
            self.drivers[find(constant)].append((None, f"1'b{value}"))

        # Buffers, inverters and scan flops by their Liberty functions
        self.passing = {}
        self.scan_flops = {}
        for cell in cells.values():
            if cell.state is None and cell.icg is None and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
                source, target = cell.inputs()[0], cell.outputs()[0]
                tree = parse_function(cell.functions[target])
                values = [evaluate(tree, {source: bit}) for bit in (0, 1)]
                if values in ([0, 1], [1, 0]):
                    self.passing[cell.name] = (source, target, values[0])
            elif cell.state and cell.state["kind"] == "ff" and {"SI", "SE"} <= set(cell.inputs()):
                next_state = parse_function(cell.state["next_state"])
                names = cell.state["names"]
                for target in cell.outputs():
                    tree = parse_function(cell.functions[target])
                    values = []
                    for bit in (0, 1):
                        inputs = {pin: 0 for pin in variables(next_state)}
                        inputs.update({"SE": 1, "SI": bit})
                        stored = evaluate(next_state, inputs)
                        state = {names[0]: stored}
                        if len(names) > 1:
                            state[names[1]] = 1 - stored
                        values.append(evaluate(tree, state))
                    if values in ([0, 1], [1, 0]):
                        self.scan_flops[cell.name] = (target, values[0])
                        break
                else:
                    raise CheckError(f"{cell.name}: no output follows SI in shift")

    def source(self, net):
        """Driver of a net back through buffers and inverters, with the inversions on the way."""
        parity = 0
        for _ in range(256):
            found = self.drivers.get(net, [])
            if len(found) != 1:
                return ("undriven" if not found else "several drivers"), parity
            index, pin = found[0]
            if index is None:
                return pin, parity
            path, master, pins = self.design.leaves[index]
            if master not in self.passing:
                return f"{path}/{pin}", parity
            parity ^= self.passing[master][2]
            net = self.design.find(pins[self.passing[master][0]][0])
        return "a buffer loop", parity

    def port_bits(self, port):
        return [bit for _, bit in self.module.bits(port)]

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].pins.get(pin)
        if master in self.macros:
            pins = self.macros[master]["pins"]
            direction = pins.get(pin) or pins.get(f"{pin}[0]")
            return {"INPUT": "input", "OUTPUT": "output"}.get(direction)
        return None

    def follow(self, net):
        """Scan inputs, macro scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin, bit in self.loads.get(net, []):
                if index is None:
                    if pin == "scan_out":
                        found.append(("port", (pin, bit), parity))
                    continue
                path, master, _ = self.design.leaves[index]
                if master in self.passing and pin == self.passing[master][0]:
                    target = self.passing[master][1]
                    stack.append((self.outputs[(index, target, 0)], parity ^ self.passing[master][2]))
                elif master in self.scan_flops and pin == "SI":
                    found.append(("flop", index, parity))
                elif master in self.macros and pin.startswith("scan_in"):
                    found.append(("macro", (index, bit), parity))
        return found

    def trace(self, start, label):
        """Flops and inversions from an input port bit or a macro's scan output to the next end."""
        net = start
        flops = []
        inversions = 0
        while True:
            found = self.follow(net)
            if len(found) != 1:
                where = self.design.leaves[flops[-1]][0] if flops else "its input"
                if not found:
                    raise ChainFault(f"{label} ends after {len(flops)} flops at {where}")
                ends = ", ".join(describe(self.design, end) for end in found[:3])
                raise ChainFault(f"{label} forks after {len(flops)} flops at {where} (to {ends})")
            kind, where, parity = found[0]
            inversions += parity
            if kind != "flop":
                return kind, where, flops, inversions
            if where in flops:
                raise ChainFault(f"{label} loops back at {self.design.leaves[where][0]}")
            flops.append(where)
            _, master, _ = self.design.leaves[where]
            target, inverted = self.scan_flops[master]
            inversions += inverted
            net = self.outputs.get((where, target, 0))
            if net is None:
                raise ChainFault(f"{label} stops at {self.design.leaves[where][0]}, whose {target} is open")


class ChainFault(Exception):
    pass


def describe(design, end):
    kind, where, _ = end
    if kind == "port":
        return f"port {where[0]}" + (f"[{where[1]}]" if where[1] is not None else "")
    if kind == "flop":
        return design.leaves[where][0]
    index, bit = where
    return f"{design.leaves[index][0]}/scan_in[{bit}]"


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, ports, clocks, stimulus_width, response_width, cycles):
    lines = ["// Generated by scripts/scan_shift.py at run time; edits are lost.",
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in HELD_HIGH:
            lines.append(f"  logic {vector}{name} = '1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += ["", f"  {top} dut (", connections, "  );", "",
              f"  logic [{stimulus_width - 1}:0] stimulus [0:{cycles - 1}];", "",
              "  initial begin",
              '    $readmemb("stimulus.txt", stimulus);',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              f"      #{PERIOD_NS / 2 - 1};",
              f'      $display("OUT %0d %b", cycle, scan_out[{response_width - 1}:0]);',
              "      #1;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{PERIOD_NS / 2};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              '    $display("DONE");',
              "    $finish;",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def tool(command, work, log, timeout):
    started = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    with open(os.path.join(work, log), "w") as handle:
        handle.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    return run, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("level", nargs="?", help="level under build/ (bfw_tile or bfw_top)")
    parser.add_argument("--netlist", help="stitched netlist (default build/LEVEL/STAGE.v for the level's TILE_FINAL or TOP_FINAL, else 9_final.v, else 5_place.v)")
    parser.add_argument("--chains", help="chains table (default scan_chains.txt beside the netlist)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro in the netlist")
    parser.add_argument("--work", help="run folder (default build/scan/NAME)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    name = "scan_shift" + (f"_{arguments.level}" if arguments.level else "")
    def body():
        nonlocal name
        started = time.time()

        # Inputs
        netlist = arguments.netlist
        lefs = list(arguments.lef)
        if arguments.level:
            folder = os.path.join(ROOT, "build", arguments.level)
            if netlist is None:
                # The level's delivered database (the Makefile's TILE_FINAL or
                # TOP_FINAL), else the routed or placed one; R59's ECO (12_eco)
                # is not delivered.
                delivered = os.environ.get("TILE_FINAL" if arguments.level == "bfw_tile" else "TOP_FINAL", "9_final")
                for stage in (delivered, "9_final", "5_place"):
                    netlist = os.path.join(folder, f"{stage}.v")
                    if os.path.isfile(netlist):
                        break
            if arguments.level == "bfw_top" and not arguments.lef:
                lefs = [os.path.join(ROOT, "build", "bfw_tile", "bfw_tile.lef"),
                        os.path.join(KIT, "lef", "fakeram_256x128.lef")]
        if netlist is None:
            raise CheckError("name a level or a netlist")
        chains_path = arguments.chains or os.path.join(os.path.dirname(netlist), "scan_chains.txt")
        for source in (netlist, chains_path):
            if not os.path.isfile(source):
                raise CheckError(f"no file {source}")
        stem = arguments.level or os.path.splitext(os.path.basename(netlist))[0]

        # Run folder
        work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", stem))
        os.makedirs(work, exist_ok=True)
        for stale in ("netlist.v", "scan_chains.txt", "stimulus.txt", "simulate.log"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))

        # Copy the inputs first, since the flow may rewrite them during the run.
        for source, copy in ((netlist, "netlist.v"), (chains_path, "scan_chains.txt")):
            shutil.copyfile(source, os.path.join(work, copy))
        chains = read_chains(chains_path, read_text(os.path.join(work, "scan_chains.txt")))
        modules = read_verilog([os.path.join(work, "netlist.v")])
        top = pick_top(modules)
        name = f"scan_shift_{top}"
        module = modules[top]
        design = Design(modules, top)
        design.close()

        # Cells and macros
        masters = {master for _, master, _ in design.leaves}
        cells = liberty_cells(masters)
        macros = read_lef_macros(lefs) if lefs else {}
        unconnected = {master for _, master, pins in design.leaves if not pins}
        unknown = sorted(masters - set(cells) - set(macros) - unconnected)
        if unknown:
            raise CheckError(f"no Liberty cell or LEF macro for {', '.join(unknown[:5])}")
        netlist_view = Netlist(design, module, cells, macros)

        # Ports
        ports = []
        for port in module.ports:
            width = len(module.bits(port))
            ports.append((port, module.directions[port], width))
        widths = {port: width for port, _, width in ports}
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in widths:
                raise CheckError(f"{top} has no port {port}")
        clocks = sorted({chain["domain"] for chain in chains})
        for clock in clocks:
            if clock not in widths or module.directions[clock] != "input":
                raise CheckError(f"domain {clock} is not an input port of {top}")

        # Trace each chain
        faults = []
        for side in ("scan_in", "scan_out"):
            used = collections.Counter(chain[side] for chain in chains)
            for (port, bit), count in sorted(used.items()):
                if count > 1:
                    faults.append(f"{count} chains listed on {port}[{bit}]")
        expected = []
        chained = set()
        listed = set()
        for chain in chains:
            for end, port in ((chain["scan_in"], "scan_in"), (chain["scan_out"], "scan_out")):
                if end[0] != port or not 0 <= end[1] < widths[port]:
                    raise CheckError(f"{chain['name']}: {end[0]}[{end[1]}] is not a bit of {port}")
            listed.add(chain["scan_in"][1])
            try:
                kind, where, flops, inversions = netlist_view.trace(
                    netlist_view.port_nets[chain["scan_in"]], chain["name"])
                if kind != "port" or where != chain["scan_out"]:
                    end = describe(design, (kind, where, 0))
                    raise ChainFault(f"{chain['name']} reaches {end} after {len(flops)} flops")
                if len(flops) != chain["flops"]:
                    raise ChainFault(f"{chain['name']} has {len(flops)} flops, the table says {chain['flops']}")
            except ChainFault as fault:
                faults.append(str(fault))
                continue
            chained.update(flops)
            expected.append((chain["name"], chain["scan_in"][1], chain["scan_out"][1], len(flops), inversions % 2))

        # Scan enables
        for index, (path, master, pins) in enumerate(design.leaves):
            if master in netlist_view.scan_flops:
                pin = "SE"
            elif master in cells and cells[master].icg is not None:
                pin = cells[master].icg_pins.get("clock_gate_test_pin")
                if pin is None:
                    raise CheckError(f"{master} has no clock_gate_test_pin in Liberty")
            else:
                continue
            nets = pins.get(pin)
            driver, parity = netlist_view.source(design.find(nets[0])) if nets else ("open", 0)
            if driver != "scan_en" or parity:
                faults.append(f"{path} {pin} is driven by {'inverted ' if parity else ''}{driver}, not scan_en")

        # Chains through hard macros
        through = 0
        for bit in range(widths["scan_in"]):
            if bit in listed:
                continue
            label = f"scan_in[{bit}]"
            try:
                kind, where, flops, inversions = netlist_view.trace(netlist_view.port_nets[("scan_in", bit)], label)
                if kind != "macro" or flops:
                    raise ChainFault(f"{label} is in no chain listed and reaches no macro directly")
                index, pin_bit = where
                path = design.leaves[index][0]
                tile = bit // TILE_CHAINS
                if tile >= len(TILES) or path != TILES[tile] or pin_bit != bit % TILE_CHAINS:
                    raise ChainFault(f"{label} reaches {path}/scan_in[{pin_bit}]")
                label = f"tile chain {path}/{pin_bit} (scan_in[{bit}] to scan_out[{bit}])"
                net = netlist_view.outputs.get((index, "scan_out", pin_bit))
                if net is None:
                    raise ChainFault(f"{path}/scan_out[{pin_bit}] is open")
                kind, end, flops, back = netlist_view.trace(net, label)
                if kind != "port" or end != ("scan_out", bit) or flops:
                    raise ChainFault(f"{label} leaves to {describe(design, (kind, end, 0))}")
            except ChainFault as fault:
                faults.append(str(fault))
                continue
            through += 1
            expected.append((label, bit, bit, 1, (inversions + back) % 2))

        # Every flop on a chain
        sequential = [index for index, (_, master, _) in enumerate(design.leaves)
                      if master in cells and cells[master].state is not None]
        loose = [design.leaves[index][0] for index in sequential if index not in chained]
        flop_count = sum(chain["flops"] for chain in chains)
        figure = f"{len(chains)} chains, {flop_count} flops"
        if loose and not faults:
            faults.append(f"{len(loose)} flops on no chain, first {loose[0]}")
        if faults:
            more = f" ({len(faults)} faults)" if len(faults) > 1 else ""
            verdict(False, name, figure + ":", f"{faults[0]}{more}")

        # Stimulus
        longest = max(length for _, _, _, length, _ in expected)
        cycles = longest + EXTRA_BITS
        generator = random.Random(SEED)
        stimulus_width = widths["scan_in"]
        response_width = widths["scan_out"]
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(stimulus_width)]
        with open(os.path.join(work, "stimulus.txt"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(stimulus_width))) + "\n")

        # Models and bench
        lines = ["// Generated by scripts/scan_shift.py at run time from the kit's Liberty; edits are lost.",
                 "`timescale 1ns/1ps", ""]
        for cell in sorted(cells):
            lines += cell_model(cells[cell])
        for master in sorted(unconnected - set(cells)):
            lines += [f"module {master};", "endmodule", ""]
        for master in sorted(masters & set(macros)):
            lines += macro_stub(master, macros[master])
        with open(os.path.join(work, "cells.v"), "w") as handle:
            handle.write("\n".join(lines))
        with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
            handle.write(testbench(top, ports, clocks, stimulus_width, response_width, cycles))

        # Build and run
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "-j", "2", "--build-jobs", "2", "-Mdir", "obj",
                 "-o", "scan_shift", "scan_shift_tb.sv", "cells.v", "netlist.v"]
        built, build_seconds = tool(build, work, "build.log", arguments.timeout)
        image = os.path.join(work, "obj", "scan_shift")
        if built.returncode != 0 or not os.path.isfile(image):
            errors = [line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line or "error" in line]
            raise CheckError(f"verilator failed: {(errors or ['no message'])[0].strip()} (see {work}/build.log)")
        simulated, run_seconds = tool([image], work, "simulate.log", arguments.timeout)
        output = simulated.stdout
        if simulated.returncode != 0 or not re.search(r"^DONE$", output, re.MULTILINE):
            raise CheckError(f"simulation ended without DONE (exit {simulated.returncode}), see {work}/simulate.log")
        responses = {}
        for line in output.splitlines():
            match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
            if match:
                responses[int(match.group(1))] = match.group(2)
            elif line.startswith("OUT"):
                raise CheckError(f"unparsed simulation line '{line}'")
        if sorted(responses) != list(range(cycles)):
            raise CheckError(f"{len(responses)} of {cycles} cycles sampled")

        # Compare
        failures = []
        for label, scan_in, scan_out, length, parity in expected:
            for cycle in range(length, cycles):
                got = responses[cycle][response_width - 1 - scan_out]
                want = str(patterns[scan_in][cycle - length] ^ parity)
                if got != want:
                    failures.append(f"{label} bit {cycle - length} (shift {cycle + 1}): expected {want}, got {got}")
                    break
        seconds = time.time() - started
        if failures:
            more = f", {len(failures)} of {len(expected)} chains fail" if len(failures) > 1 else ""
            verdict(False, name, figure + ":", f"{failures[0]}{more}")
        tiles = f"{through} tile chains through the tile pins, " if through else ""
        verdict(True, name, figure, f"({tiles}{cycles} shifts at {PERIOD_NS} ns, {os.path.basename(netlist)}, "
                                    f"{seconds:.0f} s with build {build_seconds:.0f} s and run {run_seconds:.0f} s)")

    run_check(lambda: name, body)


if __name__ == "__main__":
    main()
