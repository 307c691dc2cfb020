#!/usr/bin/env python3
# ============================================================================
# capture_reference.py
# Zero-delay capture reference on synthesized netlists
# ============================================================================

import json
import os
import re
import subprocess

# Every cell is evaluated from the functions of its Liberty view, so that
# neither the kit's Verilog models nor Icarus take part in the reference.
# Yosys only reads the netlists. Values are bit-parallel, a bit per pattern.
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
HELD_CELLS = {"sky130_sram_2kbyte_1rw1r_32x512_8"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.ff = {}
        self.latch = False
        self.gate_kind = None
        self.gate_enables = []
        self.gate_clock = None


def read_liberty(path, wanted):
    """{cell: Cell} for the cells named in wanted."""
    if not os.path.exists(path):
        raise NetlistError(f"Liberty {path} is missing")
    cells = {}
    stack = []
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if group:
                kind = group.group(1)
                name = group.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name) if name in wanted else None
                    if cell:
                        cells[name] = cell
                elif kind == "pin" and cell and len(stack) == 3:
                    pin = name
                elif kind == "latch" and cell:
                    cell.latch = True
                if text.endswith("}"):
                    stack.pop()
                continue
            if text.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
                continue
            if not cell:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if not attribute:
                continue
            key, value = attribute.groups()
            top = stack[-1] if stack else None
            if top == "cell" and key == "clock_gating_integrated_cell":
                cell.gate_kind = value
            elif top == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                cell.ff[key] = value
            elif top == "pin" and pin:
                if key == "direction" and value == "input":
                    cell.inputs.append(pin)
                elif key == "function":
                    cell.functions[pin] = value
                elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.gate_enables.append(pin)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
    return cells


def compile_function(expression, names):
    """Python function of (mask, *names) for a Liberty expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&*|+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function '{expression}'")
            text = f"({inner})"
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "M"
        elif token in names:
            text = token
        else:
            raise NetlistError(f"Liberty function '{expression}' reads {token}")
        while peek() == "'":
            take()
            text = f"(M ^ {text})"
        return text

    def both():
        text = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            text = f"{text} & {primary()}"
        return text

    def exclusive():
        text = both()
        while peek() == "^":
            take()
            text = f"({text}) ^ ({both()})"
        return text

    def either():
        text = exclusive()
        while peek() in ("|", "+"):
            take()
            text = f"{text} | {exclusive()}"
        return text

    body = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read the Liberty function '{expression}'")
    return eval(f"lambda M, {', '.join(names)}: {body}" if names else f"lambda M: {body}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_json(synth_paths, top, json_path):
    """Hierarchy below top, flattened, as Yosys JSON, once per set of netlists."""
    for path in synth_paths + [CELL_LIBERTY, SRAM_LIBERTY]:
        if not os.path.exists(path):
            raise NetlistError(f"{path} is missing")
    newest = max(os.path.getmtime(path) for path in synth_paths)
    if os.path.exists(json_path) and os.path.getmtime(json_path) > newest:
        return
    script = (f"read_liberty -lib {CELL_LIBERTY}; read_liberty -lib {SRAM_LIBERTY}; "
              f"read_verilog {' '.join(synth_paths)}; hierarchy -check -top {top}; flatten; "
              f"write_json {json_path}")
    result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        raise NetlistError(f"yosys could not read {' '.join(synth_paths)}: {result.stderr.strip()[-400:]}")


class Circuit:
    def __init__(self, json_path, top):
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
        cells = module["cells"]
        library = read_liberty(CELL_LIBERTY, {cell["type"] for cell in cells.values()})

        # Drivers of every bit
        self.flops = {}
        self.gates = {}
        self.held = {}
        self.macro_inputs = {}
        driver = {}
        combinational = []
        for name, cell in cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in HELD_CELLS:
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        self.held[f"{name}.{port}"] = connections[port]
                        for bit in connections[port]:
                            driver[bit] = ("held", name)
                    elif not port.startswith("clk"):
                        self.macro_inputs[f"{name}.{port}"] = connections[port]
                continue
            if kind not in library:
                raise NetlistError(f"{name}: cell {kind} has no Liberty view")
            view = library[kind]
            if view.latch:
                raise NetlistError(f"{name}: latch {kind} in a synthesized netlist")
            if view.gate_kind:
                if view.gate_kind != "latch_posedge_precontrol" or not view.gate_clock:
                    raise NetlistError(f"{name}: clock gate {kind} of kind {view.gate_kind}")
                out = [pin for pin in connections if cell["port_directions"][pin] == "output"]
                self.gates[connections[out[0]][0]] = (name, view, connections)
                driver[connections[out[0]][0]] = ("gate", name)
                continue
            if view.ff:
                self.flops[name] = (view, connections)
                for pin, function in view.functions.items():
                    driver[connections[pin][0]] = ("flop", name)
                continue
            for pin, function in view.functions.items():
                if pin in connections:
                    combinational.append((name, view, pin, connections))
                    driver[connections[pin][0]] = ("logic", name, pin)
        self.driver = driver
        self.cells = cells
        self.library = library

        # Functions, compiled once per cell and pin
        compiled = {}

        def function_of(view, pin, names):
            key = (view.name, pin, tuple(names))
            if key not in compiled:
                compiled[key] = compile_function(view.functions[pin], list(names))
            return compiled[key]

        self.function_of = function_of

        # Combinational order, inputs before outputs
        by_output = {connections[pin][0]: (name, view, pin, connections) for name, view, pin, connections in combinational}
        order = []
        state = {}
        for bit in by_output:
            if bit in state:
                continue
            stack = [(bit, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    raise NetlistError(f"combinational loop through bit {current} of {by_output[current][0]}")
                state[current] = 1
                stack.append((current, True))
                name, view, pin, connections = by_output[current]
                for source in view.inputs:
                    for source_bit in connections.get(source, []):
                        if source_bit in by_output and state.get(source_bit) != 2:
                            stack.append((source_bit, False))
        self.order = []
        for bit in order:
            name, view, pin, connections = by_output[bit]
            inputs = [source for source in view.inputs if source in connections]
            self.order.append((function_of(view, pin, inputs), [connections[source][0] for source in inputs], bit))

        # Flop outputs in terms of IQ and IQ_N
        self.flop_outputs = []
        for name, (view, connections) in self.flops.items():
            for pin, function in view.functions.items():
                if pin in connections:
                    self.flop_outputs.append((name, function_of(view, pin, ["IQ", "IQ_N"]), connections[pin][0]))

    # Names of port bits, most significant first
    def port_bits(self, direction):
        names = []
        for name, (port_direction, bits) in self.ports.items():
            if port_direction != direction:
                continue
            if len(bits) == 1:
                names.append((name, bits[0]))
            else:
                for index in reversed(range(len(bits))):
                    names.append((f"{name}[{index}]", bits[index]))
        return names

    def clock_root(self, bit, values, mask):
        """(port bit, enable) at the root of a clock bit, through buffers and clock gates."""
        enable = mask
        for _ in range(64):
            source = self.driver.get(bit)
            if source is None:
                return bit, enable
            if source[0] == "gate":
                name, view, connections = self.gates[bit]
                latched = 0
                for pin in view.gate_enables:
                    latched |= values[connections[pin][0]]
                enable &= latched
                bit = connections[view.gate_clock][0]
            elif source[0] == "logic":
                name, pin = source[1], source[2]
                view = self.library[self.cells[name]["type"]]
                inputs = [source for source in view.inputs if source in self.cells[name]["connections"]]
                if len(inputs) != 1 or view.functions[pin] != inputs[0]:
                    raise NetlistError(f"clock passes through {name} ({view.name}), which is neither buffer nor gate")
                bit = self.cells[name]["connections"][inputs[0]][0]
            else:
                raise NetlistError(f"clock bit {bit} is driven by {source[0]} {source[1]}")
        raise NetlistError(f"clock bit {bit} not traced to a port")

    def capture(self, inputs, state, held, count, clocks):
        """Outputs and macro inputs before the capture edge, and the state after it.

        inputs maps input bit names to values, state maps flop names to
        values and held maps held outputs (instance.port) to lists of
        values, least significant first, as are the macro inputs returned.
        Each value holds count patterns.
        """
        mask = (1 << count) - 1
        values = {"0": 0, "1": mask}
        for name, bit in self.port_bits("input"):
            if name not in inputs:
                raise NetlistError(f"no value for input {name}")
            values[bit] = inputs[name] & mask
        for name, bits in self.held.items():
            if name not in held or len(held[name]) != len(bits):
                raise NetlistError(f"no value for held output {name}")
            for bit, value in zip(bits, held[name]):
                values[bit] = value & mask
        for bit in self.gates:
            values[bit] = 0
        for name, function, bit in self.flop_outputs:
            if name not in state:
                raise NetlistError(f"no state for flop {name}")
            values[bit] = function(mask, state[name] & mask, ~state[name] & mask)
        for function, sources, bit in self.order:
            try:
                values[bit] = function(mask, *[values[source] for source in sources])
            except KeyError as missing:
                raise NetlistError(f"bit {missing} is undriven or unknown") from None

        outputs = {}
        for name, bit in self.port_bits("output"):
            if bit not in values:
                raise NetlistError(f"output {name} is undriven")
            outputs[name] = values[bit]
        for name, bits in self.macro_inputs.items():
            if any(bit not in values for bit in bits):
                raise NetlistError(f"macro input {name} is undriven")
            outputs[name] = [values[bit] for bit in bits]

        roots = {bit: name for name, bit in self.port_bits("input") if name in clocks}
        following = {}
        for name, (view, connections) in self.flops.items():
            pins = [pin for pin in view.inputs if pin in connections]
            arguments = [values[connections[pin][0]] for pin in pins]
            next_value = compile_cached(view, "next_state", pins)(mask, *arguments)
            root, enable = self.clock_root(connections[view.ff["clocked_on"]][0], values, mask)
            if root not in roots:
                raise NetlistError(f"{name} is clocked from bit {root}, which is not a clock input")
            value = (next_value & enable) | (state[name] & ~enable & mask)
            if "clear" in view.ff:
                value &= ~compile_cached(view, "clear", pins)(mask, *arguments) & mask
            if "preset" in view.ff:
                value |= compile_cached(view, "preset", pins)(mask, *arguments)
            following[name] = value
        return outputs, following


_flop_functions = {}


def compile_cached(view, key, pins):
    entry = (view.name, key, tuple(pins))
    if entry not in _flop_functions:
        _flop_functions[entry] = compile_function(view.ff[key], pins)
    return _flop_functions[entry]
