#!/usr/bin/env python3
# ============================================================================
# gate_sim.py
# Scan shift, capture and reset simulations of gate netlists
# ============================================================================
#
# python3 scripts/gate_sim.py shift   mullion_t1 | mullion_dec  [--fault cut|length]
# python3 scripts/gate_sim.py capture mullion_t1 | mullion_dec  [--fault flip|stuck]
# python3 scripts/gate_sim.py reset   mullion_t1                [--fault x]

import argparse
import os
import random
import re
import subprocess
import sys
import time

import capture_reference

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
SRAM_MODEL = "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
PARTITION = "mullion_dec"
TOP = "mullion_t1"

SHIFT_PERIOD_NS = 50.0
CORE_PERIOD_NS = 12.0
REG_PERIOD_NS = 40.0

# The stream starts with a marker that matches no shift of itself, so that
# a chain one flop longer or shorter than listed cannot pass, then repeats
# 0011 so that every flop passes both values and both transitions.
MARKER = "1110010110001101"
PATTERN = "0011"
TAIL_CYCLES = 64

ID_VALUE = 0x4D543101

# Pin values at the capture edge. Both clocks take that edge together, and
# scan_in matters only while shifting.
CAPTURE_HELD = {"test_mode": 1, "test_se": 0, "rst_core_n": 1, "rst_reg_n": 1}
CLOCKS = {"clk_core", "clk_reg"}
TEST_PINS = set(CAPTURE_HELD) | CLOCKS | {"scan_in"}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    """{chain: (scan_in, scan_out, length, cells)} from a chain list written by flow/scan.tcl."""
    if not os.path.exists(path):
        fail(f"chain list {path} is missing")
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                chain, scan_in, scan_out, length = int(fields[0]), fields[1], fields[2], int(fields[3])
            except (IndexError, ValueError):
                fail(f"{path}: cannot read the line '{line.strip()[:60]}'")
            cells = fields[4:]
            flops = [cell for cell in cells if not cell.startswith("latch:")]
            if len(flops) != length:
                fail(f"{path}: chain {chain} lists {len(flops)} flops but gives a length of {length}")
            chains[chain] = (scan_in, scan_out, length, cells)
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def netlist_from_odb(odb_path, netlist_path):
    """Write a database's netlist with OpenROAD, once per database."""
    if not os.path.exists(odb_path):
        fail(f"database {odb_path} is missing")
    if os.path.exists(netlist_path) and os.path.getmtime(netlist_path) > os.path.getmtime(odb_path):
        return
    script = netlist_path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb_path}\nwrite_verilog {netlist_path}\n")
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist_path):
        fail(f"openroad could not write {netlist_path}: {result.stderr.strip()[-300:]}")


def module_ports(netlist_path, module):
    """[(direction, width, name)] of a module in a netlist."""
    with open(netlist_path) as handle:
        text = handle.read()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        fail(f"{netlist_path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    if not ports:
        fail(f"cannot read the ports of {module} in {netlist_path}")
    return ports


def verilog_name(odb_name):
    """Hierarchical reference to an instance as the netlist names it."""
    name = odb_name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

def port_declarations(ports, driven):
    lines = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name not in driven:
                lines.append(f"    reg  {vector}{name} = {width}'d0;")
        else:
            lines.append(f"    wire {vector}{name};")
    return lines


def instance(module, ports, special):
    connections = [f"        .{name}({special.get(name, name)})" for _, _, name in ports]
    return [f"    {module} dut ("] + [",\n".join(connections)] + ["    );"]


def shift_bench(level, ports, lengths, fault_net):
    chains = sorted(lengths)
    width = max(chains) + 1
    cycles = max(lengths.values()) + len(MARKER) + TAIL_CYCLES
    special = {"clk_core": "clk", "clk_reg": "clk"}
    driven = {"clk_core", "clk_reg", "test_mode", "test_se", "rst_core_n", "rst_reg_n", "scan_in"}
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"    localparam integer CYCLES = {cycles};",
        f"    localparam integer MARKER_BITS = {len(MARKER)};",
        f"    localparam [{len(MARKER) - 1}:0] MARKER = {len(MARKER)}'b{MARKER};",
        f"    localparam [3:0] PATTERN = 4'b{PATTERN};",
        "",
        "    reg clk = 1'b0;",
        "    reg test_mode = 1'b1;",
        "    reg test_se = 1'b1;",
        "    reg rst_core_n = 1'b1;",
        "    reg rst_reg_n = 1'b1;",
        f"    reg [{width - 1}:0] scan_in = {width}'d0;",
    ]
    lines += port_declarations(ports, driven)
    lines += [""] + instance(level, ports, special)
    lines += [
        "",
        f"    always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        "    function stream_bit(input integer index);",
        "        if (index < MARKER_BITS)",
        "            stream_bit = MARKER[MARKER_BITS - 1 - index];",
        "        else",
        "            stream_bit = PATTERN[3 - (index - MARKER_BITS) % 4];",
        "    endfunction",
        "",
        f"    integer length [0:{width - 1}];",
        f"    integer errors [0:{width - 1}];",
        f"    integer compared [0:{width - 1}];",
        f"    integer first_error [0:{width - 1}];",
        "    integer cycle;",
        "    integer chain;",
        "    integer index;",
        "    integer failed;",
        "",
        "    initial begin",
    ]
    for chain in range(width):
        lines.append(f"        length[{chain}] = {lengths.get(chain, 0)};")
    lines += [
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "            errors[chain] = 0;",
        "            compared[chain] = 0;",
        "            first_error[chain] = -1;",
        "        end",
    ]
    if fault_net:
        lines.append(f"        force dut.{fault_net} = 1'b0;")
    lines += [
        "        cycle = 0;",
        f"        scan_in = {{{width}{{stream_bit(0)}}}};",
        "    end",
        "",
        "    // Each chain is strobed before the next rising edge and holds the",
        "    // bit taken length-1 edges before.",
        "    always @(negedge clk) begin",
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "            index = cycle - length[chain] + 1;",
        "            if (length[chain] > 0 && index >= 0) begin",
        "                compared[chain] = compared[chain] + 1;",
        "                if (scan_out[chain] !== stream_bit(index)) begin",
        "                    errors[chain] = errors[chain] + 1;",
        "                    if (first_error[chain] < 0)",
        "                        first_error[chain] = cycle;",
        "                end",
        "            end",
        "        end",
        "        cycle = cycle + 1;",
        f"        scan_in = {{{width}{{stream_bit(cycle)}}}};",
        "        if (cycle == CYCLES) begin",
        "            failed = 0;",
        f"            for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "                if (length[chain] > 0) begin",
        "                    if (errors[chain] > 0 || compared[chain] < MARKER_BITS)",
        "                        failed = 1;",
        "                    $display(\"CHAIN %0d length %0d compared %0d errors %0d first_error_cycle %0d %s\",",
        "                             chain, length[chain], compared[chain], errors[chain], first_error[chain],",
        "                             (errors[chain] == 0 && compared[chain] >= MARKER_BITS) ? \"PASS\" : \"FAIL\");",
        "                end",
        "            end",
        "            $display(\"SCAN SHIFT %s\", failed ? \"FAIL\" : \"PASS\");",
        "            $finish;",
        "        end",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


CONTROL_OUTPUTS = ["seg_ready", "coef_valid", "reg_ack", "scan_out"]


def reset_bench(ports, fault):
    driven = {"clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "test_se",
              "coef_ready", "reg_req", "reg_addr"}
    lines = [
        "`timescale 1ns/1ps",
        "module reset_tb;",
        "",
        "    reg clk_core = 1'b0;",
        "    reg clk_reg = 1'b0;",
        "    reg rst_core_n = 1'b0;",
        "    reg rst_reg_n = 1'b0;",
        "    reg test_mode = 1'b0;",
        "    reg test_se = 1'b0;",
        "    reg coef_ready = 1'b1;",
        "    reg reg_req = 1'b0;",
        "    reg [7:0] reg_addr = 8'd0;",
    ]
    lines += port_declarations(ports, driven)
    lines += [""] + instance(TOP, ports, {})
    lines += [
        "",
        f"    always #{CORE_PERIOD_NS / 2} clk_core = ~clk_core;",
        f"    always #{REG_PERIOD_NS / 2} clk_reg = ~clk_reg;",
        "",
        "    integer checking = 0;",
        "    integer samples = 0;",
        "    integer unknown = 0;",
        "    integer reads_bad = 0;",
        "",
        "    task report_unknown(input [8*16-1:0] name);",
        "        begin",
        "            unknown = unknown + 1;",
        "            if (unknown <= 10)",
        "                $display(\"UNKNOWN %0s at %0.1f ns\", name, $realtime);",
        "        end",
        "    endtask",
        "",
        "    // Control outputs must be 0 or 1 in every sample. Data outputs count",
        "    // only while their valid or acknowledge is high.",
        "    task sample;",
        "        begin",
        "            samples = samples + 1;",
        "            if (^seg_ready === 1'bx) report_unknown(\"seg_ready\");",
        "            if (^coef_valid === 1'bx) report_unknown(\"coef_valid\");",
        "            if (^reg_ack === 1'bx) report_unknown(\"reg_ack\");",
        "            if (^scan_out === 1'bx) report_unknown(\"scan_out\");",
        "            if (coef_valid === 1'b1 && ^{coef_data, coef_tag} === 1'bx) report_unknown(\"coef_data/tag\");",
        "            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) report_unknown(\"reg_rdata\");",
        "        end",
        "    endtask",
        "",
        "    always @(negedge clk_core) if (checking) sample;",
        "    always @(negedge clk_reg) if (checking) sample;",
        "",
        "    task register_read(input [7:0] address, output [31:0] value);",
        "        begin",
        "            @(negedge clk_reg);",
        "            reg_addr = address;",
        "            reg_req = 1'b1;",
        "            wait (reg_ack === 1'b1);",
        "            @(negedge clk_reg);",
        "            value = reg_rdata;",
        "            reg_req = 1'b0;",
        "            wait (reg_ack === 1'b0);",
        "        end",
        "    endtask",
        "",
        "    reg [31:0] value;",
        "",
        "    // Both resets asserted from the start, released apart and off the",
        "    // clock edges, then idle cycles and two register reads.",
        "    initial begin",
        f"        #({REG_PERIOD_NS} * 2 + 1) checking = 1;",
        "        #203 rst_core_n = 1'b1;",
        "        #157 rst_reg_n = 1'b1;",
    ]
    if fault == "x":
        lines += [
            "        #100 force dut.reg_ack = 1'bx;",
            f"        #{REG_PERIOD_NS} release dut.reg_ack;",
        ]
    lines += [
        f"        repeat (200) @(posedge clk_core);",
        "        register_read(8'h00, value);",
        "        $display(\"READ ID %h\", value);",
        f"        if (value !== 32'h{ID_VALUE:08x}) reads_bad = reads_bad + 1;",
        "        register_read(8'h02, value);",
        "        $display(\"READ STATUS %h\", value);",
        "        if (^value === 1'bx) reads_bad = reads_bad + 1;",
        "        repeat (20) @(posedge clk_core);",
        "        $display(\"SAMPLES %0d UNKNOWN %0d BAD_READS %0d\", samples, unknown, reads_bad);",
        "        $display(\"RESET X %s\", (unknown == 0 && reads_bad == 0 && samples > 0) ? \"PASS\" : \"FAIL\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def capture_bench(level, ports, chains, shift_cycles, patterns, compared_outputs, held_ports, fault_net, fault_value,
                  data, observed, observed_bits):
    """Bench that loads every pattern, captures once and compares the unload with the reference."""
    width = max(chains) + 1
    inputs = [name for direction, _, name in ports if direction == "input" and name not in TEST_PINS]
    input_bits = sum(port_width for direction, port_width, name in ports if name in inputs)
    output_bits = sum(port_width for direction, port_width, name in ports if name in compared_outputs) + observed_bits
    held_bits = sum(held_width for _, held_width in held_ports)
    special = {"clk_core": "clk", "clk_reg": "clk"}
    lines = [
        "`timescale 1ns/1ps",
        "module scan_capture_tb;",
        "",
        f"    localparam integer PATTERNS = {patterns};",
        f"    localparam integer SHIFT = {shift_cycles};",
        f"    localparam integer CHAINS = {width};",
        f"    localparam integer OUTPUT_BITS = {output_bits};",
        "",
        "    reg clk = 1'b0;",
        "    reg test_mode = 1'b1;",
        "    reg test_se = 1'b1;",
        "    reg rst_core_n = 1'b1;",
        "    reg rst_reg_n = 1'b1;",
        f"    reg [{width - 1}:0] scan_in = {width}'d0;",
    ]
    lines += port_declarations(ports, TEST_PINS)
    lines += [""] + instance(level, ports, special)
    lines += [
        "",
        f"    always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        "    // Patterns and expected responses from the reference",
        f"    reg [{width - 1}:0] load [0:PATTERNS * SHIFT - 1];",
        f"    reg [{width - 1}:0] unload [0:PATTERNS * SHIFT - 1];",
        f"    reg [{width - 1}:0] care [0:PATTERNS * SHIFT - 1];",
        f"    reg [{input_bits - 1}:0] input_values [0:PATTERNS - 1];",
        f"    reg [{output_bits - 1}:0] output_values [0:PATTERNS - 1];",
        f"    wire [{output_bits - 1}:0] outputs = {{{', '.join(compared_outputs + observed)}}};",
    ]
    if held_bits:
        lines.append(f"    reg [{held_bits - 1}:0] held_values [0:PATTERNS - 1];")
    for number, (_, held_width) in enumerate(held_ports):
        lines.append(f"    reg [{held_width - 1}:0] held_{number} = {held_width}'d0;")
    lines += [
        "",
        f"    integer errors [0:{width - 1}];",
        f"    integer compared [0:{width - 1}];",
        f"    integer first_error [0:{width - 1}];",
        "    integer output_errors = 0;",
        "    integer outputs_compared = 0;",
        "    integer pattern;",
        "    integer cycle;",
        "    integer chain;",
        "    integer index;",
        "",
        "    initial begin",
        f"        $readmemb(\"{data}/load.mem\", load);",
        f"        $readmemb(\"{data}/unload.mem\", unload);",
        f"        $readmemb(\"{data}/care.mem\", care);",
        f"        $readmemb(\"{data}/inputs.mem\", input_values);",
        f"        $readmemb(\"{data}/outputs.mem\", output_values);",
    ]
    if held_bits:
        lines.append(f"        $readmemb(\"{data}/held.mem\", held_values);")
    lines += [
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "            errors[chain] = 0;",
        "            compared[chain] = 0;",
        "            first_error[chain] = -1;",
        "        end",
    ]

    # Icarus evaluates a forced expression once, so each held output is
    # forced to a register of its own, which then follows every pattern.
    for number, (name, _) in enumerate(held_ports):
        cell, port = name.rsplit(".", 1)
        lines.append(f"        force dut.{verilog_name(cell)}.{port} = held_{number};")
    if fault_net:
        lines.append(f"        force dut.{fault_net} = 1'b{fault_value};")
    lines += [
        "",
        "        // Each pass unloads the previous pattern while it loads the next.",
        "        for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin",
        "            if (pattern < PATTERNS) begin",
        f"                {{{', '.join(inputs)}}} = input_values[pattern];",
    ]
    if held_bits:
        lines.append(f"                {{{', '.join(f'held_{number}' for number in range(len(held_ports)))}}} = "
                     "held_values[pattern];")
    lines += [
        "            end",
        "            test_se = 1'b1;",
        "            for (cycle = 0; cycle < SHIFT; cycle = cycle + 1) begin",
        f"                scan_in = pattern < PATTERNS ? load[pattern * SHIFT + cycle] : {width}'d0;",
        "                if (pattern > 0) begin",
        "                    index = (pattern - 1) * SHIFT + cycle;",
        f"                    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "                        if (care[index][chain] === 1'b1) begin",
        "                            compared[chain] = compared[chain] + 1;",
        "                            if (scan_out[chain] !== unload[index][chain]) begin",
        "                                errors[chain] = errors[chain] + 1;",
        "                                if (first_error[chain] < 0)",
        "                                    first_error[chain] = index;",
        "                                if (errors[chain] <= 20)",
        "                                    $display(\"MISMATCH chain %0d pattern %0d cycle %0d expected %b got %b\",",
        "                                             chain, pattern - 1, cycle, unload[index][chain], scan_out[chain]);",
        "                            end",
        "                        end",
        "                    end",
        "                end",
        "                @(posedge clk);",
        "                @(negedge clk);",
        "            end",
        "",
        "            // Capture: outputs strobed just before the one functional edge",
        "            if (pattern < PATTERNS) begin",
        "                test_se = 1'b0;",
        f"                #{SHIFT_PERIOD_NS / 2 - 1};",
        "                for (index = 0; index < OUTPUT_BITS; index = index + 1) begin",
        "                    outputs_compared = outputs_compared + 1;",
        "                    if (outputs[index] !== output_values[pattern][index])",
        "                        output_errors = output_errors + 1;",
        "                end",
        "                @(posedge clk);",
        "                @(negedge clk);",
        "            end",
        "        end",
        "",
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "            if (compared[chain] > 0 || errors[chain] > 0)",
        "                $display(\"CHAIN %0d compared %0d errors %0d first_error_pattern %0d first_error_cycle %0d %s\",",
        "                         chain, compared[chain], errors[chain],",
        "                         first_error[chain] < 0 ? -1 : first_error[chain] / SHIFT,",
        "                         first_error[chain] < 0 ? -1 : first_error[chain] % SHIFT,",
        "                         errors[chain] == 0 ? \"PASS\" : \"FAIL\");",
        "        end",
        "        $display(\"OUTPUTS compared %0d errors %0d %s\", outputs_compared, output_errors,",
        "                 output_errors == 0 ? \"PASS\" : \"FAIL\");",
        "        $display(\"SCAN CAPTURE DONE\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def capture_reference_run(arguments, work, level_chains, ports):
    """Patterns, the reference's responses and the memory files of the bench."""
    # Chain cells as the synthesized netlist names them, chains 2N and 2N+1
    # of the top being the partition's chains in u_decN
    cells = {chain: [verilog_name(cell).strip().lstrip("\\") for cell in entry[3] if not cell.startswith("latch:")]
             for chain, entry in level_chains.items()}
    synth = [arguments.synth or f"build/{arguments.level}/synth.v"]
    if arguments.level == TOP:
        partition = read_chains(arguments.partition_chains or f"build/{PARTITION}/scan_chains.txt")
        if sorted(partition) != [0, 1]:
            fail(f"the partition lists chains {sorted(partition)}, [0, 1] expected")
        for decoder in range(4):
            for chain in (0, 1):
                cells[2 * decoder + chain] = [f"u_dec{decoder}." + verilog_name(cell).strip().lstrip("\\")
                                              for cell in partition[chain][3] if not cell.startswith("latch:")]
        synth.insert(0, arguments.partition_synth or f"build/{PARTITION}/synth.v")
    expected = range(10) if arguments.level == TOP else range(2)
    if sorted(cells) != list(expected):
        fail(f"chains {sorted(cells)} listed, {list(expected)} expected")

    try:
        json_path = os.path.join(work, "reference.json")
        capture_reference.netlist_json(synth, arguments.level, json_path)
        circuit = capture_reference.Circuit(json_path, arguments.level)
    except capture_reference.NetlistError as error:
        fail(f"reference: {error}")

    # Every flop of the reference must be loaded by exactly one chain.
    listed = [name for chain in cells.values() for name in chain]
    missing = set(listed) - set(circuit.flops)
    unloaded = set(circuit.flops) - set(listed)
    if missing or unloaded or len(listed) != len(set(listed)):
        fail(f"chains and synthesized flops differ: {len(missing)} listed flops not in {' '.join(synth)} "
             f"(first {sorted(missing)[:2]}), {len(unloaded)} flops in no chain (first {sorted(unloaded)[:2]}), "
             f"{len(listed) - len(set(listed))} listed twice")

    # Ports of the gate netlist against the reference's
    reference_ports = {name: (direction, len(bits)) for name, (direction, bits) in circuit.ports.items()}
    gate_ports = {name: (direction, width) for direction, width, name in ports}
    if reference_ports != gate_ports:
        differing = sorted(set(reference_ports.items()) ^ set(gate_ports.items()))
        fail(f"ports of the gate and synthesized netlists differ: {differing[:4]}")

    # Random loads, inputs and held macro outputs, one bit per pattern
    count = arguments.patterns
    generator = random.Random(arguments.seed)
    mask = (1 << count) - 1
    state = {name: generator.getrandbits(count) for name in sorted(circuit.flops)}
    inputs = {}
    for name, _ in circuit.port_bits("input"):
        port = name.split("[")[0]
        if port in CAPTURE_HELD:
            inputs[name] = mask if CAPTURE_HELD[port] else 0
        elif port in CLOCKS or port == "scan_in":
            inputs[name] = 0
        else:
            inputs[name] = generator.getrandbits(count)
    held = {name: [generator.getrandbits(count) for _ in bits] for name, bits in sorted(circuit.held.items())}

    try:
        outputs, following = circuit.capture(inputs, state, held, count, CLOCKS)
    except capture_reference.NetlistError as error:
        fail(f"reference: {error}")
    changed = sum(bin(following[name] ^ state[name]).count("1") for name in state)
    print(f"note: reference of {len(state)} flops over {count} patterns, {changed} captured bits differ from the load")

    def bit_of(value, pattern):
        return "1" if value >> pattern & 1 else "0"

    # Loads and unloads, a line per shift cycle with chain 0 rightmost.
    # The bit applied at cycle k of S reaches position S-1-k, and position
    # L-1-j is strobed before unload edge j.
    width = max(cells) + 1
    shift_cycles = max(len(chain) for chain in cells.values())
    load, unload, care = [], [], []
    for pattern in range(count):
        for cycle in range(shift_cycles):
            load_bits, unload_bits, care_bits = ["0"] * width, ["0"] * width, ["0"] * width
            for chain, names in cells.items():
                length = len(names)
                position = shift_cycles - 1 - cycle
                if position < length:
                    load_bits[width - 1 - chain] = bit_of(state[names[position]], pattern)
                if cycle < length:
                    unload_bits[width - 1 - chain] = bit_of(following[names[length - 1 - cycle]], pattern)
                    care_bits[width - 1 - chain] = "1"
            load.append("".join(load_bits))
            unload.append("".join(unload_bits))
            care.append("".join(care_bits))

    compared_outputs = [name for direction, _, name in ports if direction == "output" and name != "scan_out"]
    input_names = [name for direction, _, name in ports if direction == "input" and name not in TEST_PINS]

    def vector(names, values, pattern):
        bits = []
        for port in names:
            width_of = gate_ports[port][1]
            keys = [port] if width_of == 1 else [f"{port}[{index}]" for index in reversed(range(width_of))]
            bits += [bit_of(values[key], pattern) for key in keys]
        return "".join(bits)

    # SRAM inputs are compared with the outputs, as the held SRAMs observe
    # nothing themselves.
    macro_inputs = sorted(circuit.macro_inputs)
    observed = [f"dut.{verilog_name(name.rsplit('.', 1)[0])}.{name.rsplit('.', 1)[1]}" for name in macro_inputs]

    held_ports = [(name, len(bits)) for name, bits in sorted(circuit.held.items())]
    files = {
        "load.mem": load,
        "unload.mem": unload,
        "care.mem": care,
        "inputs.mem": [vector(input_names, inputs, pattern) for pattern in range(count)],
        "outputs.mem": [vector(compared_outputs, outputs, pattern) +
                        "".join(bit_of(value, pattern) for name in macro_inputs for value in reversed(outputs[name]))
                        for pattern in range(count)],
    }
    if held_ports:
        files["held.mem"] = ["".join(bit_of(value, pattern) for name, _ in held_ports for value in reversed(held[name]))
                             for pattern in range(count)]

    # Faults that must fail: one expected bit flipped, or the net on the D
    # pin of a flop that changes in pattern 0 held at its loaded value.
    fault_net = fault_value = None
    first = min(cells)
    names = cells[first]
    if arguments.fault == "flip":
        cycle = len(names) // 2
        line = unload[cycle]
        column = width - 1 - first
        unload[cycle] = line[:column] + ("1" if line[column] == "0" else "0") + line[column + 1:]
        print(f"note: expected bit of pattern 0, chain {first}, unload cycle {cycle} flipped, so chain {first} must fail")
    elif arguments.fault == "stuck":
        for position in list(range(len(names) // 2, len(names))) + list(range(len(names) // 2)):
            name = names[position]
            if (following[name] ^ state[name]) & 1:
                decoder = re.match(r"(u_dec\d)\.(.*)", name) if arguments.level == TOP else None
                fault_net = f"{decoder.group(1)}.{verilog_name(decoder.group(2))}.D" if decoder else \
                    f"{verilog_name(name)}.D"
                fault_value = bit_of(state[name], 0)
                break
        if fault_net is None:
            fail(f"no flop of chain {first} changes in pattern 0")
        print(f"note: D of {name} held at {fault_value}, its load in pattern 0, so chain {first} must fail")

    for file_name, lines in files.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    bench = capture_bench(arguments.level, ports, cells, shift_cycles, count, compared_outputs, held_ports,
                          fault_net, fault_value, os.path.abspath(work),
                          observed, sum(len(circuit.macro_inputs[name]) for name in macro_inputs))
    return bench, cells, {chain: count * len(names) for chain, names in cells.items()}


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def simulate(work, bench_path, top, netlists, timeout):
    for path in CELL_MODELS + [SRAM_MODEL] + netlists:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    image = os.path.join(work, "sim.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", image,
                       "-s", top] + CELL_MODELS + [SRAM_MODEL] + netlists + [bench_path]
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog: {result.stderr.strip()[-600:]}")

    # A construct that Icarus only partly supports compiles with a warning
    # and simulates something else.
    sorry = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" in line]
    if sorry:
        fail(f"iverilog: {sorry[0][:300]}")
    compiled = time.time()
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation passed its time-out of {timeout} s")
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(f"note: compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="scan shift, capture and reset simulations of gate netlists")
    parser.add_argument("mode", choices=["shift", "capture", "reset"])
    parser.add_argument("level", choices=[TOP, PARTITION])
    parser.add_argument("--stage", default="3_place", help="database build/LEVEL/STAGE.odb (default 3_place)")
    parser.add_argument("--odb", help="the level's database, in place of the stage's")
    parser.add_argument("--partition-odb", help="the partition's database, in place of the stage's")
    parser.add_argument("--chains", help="the level's chain list (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-chains", help="the partition's chain list")
    parser.add_argument("--synth", help="capture reference: the level's synthesized netlist (default build/LEVEL/synth.v)")
    parser.add_argument("--partition-synth", help="capture reference: the partition's synthesized netlist")
    parser.add_argument("--patterns", type=int, default=4, help="capture patterns (default 4)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the capture patterns (default 1)")
    parser.add_argument("--out", help="work folder (default build/gate_sim/MODE_LEVEL)")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation time-out in seconds")
    parser.add_argument("--fault", choices=["cut", "length", "flip", "stuck", "x"],
                        help="must fail: cut the SCD of the middle flop of the first chain, list the first chain "
                             "one flop too long, flip one expected capture bit, hold the net on the D pin of a flop "
                             "that captures a change, or force reg_ack unknown after reset")
    arguments = parser.parse_args()

    faults = {"shift": ["cut", "length"], "capture": ["flip", "stuck"], "reset": ["x"]}
    if arguments.mode == "reset" and arguments.level != TOP:
        fail("the reset simulation runs on the top")
    if arguments.fault and arguments.fault not in faults[arguments.mode]:
        fail(f"fault {arguments.fault} does not apply to the {arguments.mode} simulation")
    if arguments.patterns < 1:
        fail("at least one capture pattern is needed")

    work = arguments.out or f"build/gate_sim/{arguments.mode}_{arguments.level}" + \
        (f"_{arguments.fault}" if arguments.fault else "")
    os.makedirs(work, exist_ok=True)

    # Netlists of the level and, at the top, of the partition
    odb_path = arguments.odb or f"build/{arguments.level}/{arguments.stage}.odb"
    netlist = os.path.join(work, f"{arguments.level}.v")
    netlist_from_odb(odb_path, netlist)
    netlists = [netlist]
    if arguments.level == TOP:
        partition_netlist = os.path.join(work, f"{PARTITION}.v")
        netlist_from_odb(arguments.partition_odb or f"build/{PARTITION}/{arguments.stage}.odb", partition_netlist)
        netlists.append(partition_netlist)
    ports = module_ports(netlist, arguments.level)

    if arguments.mode == "reset":
        bench = reset_bench(ports, arguments.fault)
        top = "reset_tb"
        final = "RESET X"
    elif arguments.mode == "capture":
        chains = read_chains(arguments.chains or f"build/{arguments.level}/scan_chains.txt")
        bench, cells, compared = capture_reference_run(arguments, work, chains, ports)
        top = "scan_capture_tb"
        final = "SCAN CAPTURE"
    else:
        # Chains 2N and 2N+1 of the top are the partition's chains 0 and 1 in u_decN.
        chains = read_chains(arguments.chains or f"build/{arguments.level}/scan_chains.txt")
        lengths = {chain: entry[2] for chain, entry in chains.items()}
        if arguments.level == TOP:
            partition = read_chains(arguments.partition_chains or f"build/{PARTITION}/scan_chains.txt")
            if sorted(partition) != [0, 1]:
                fail(f"the partition lists chains {sorted(partition)}, [0, 1] expected")
            for decoder in range(4):
                for chain in (0, 1):
                    lengths[2 * decoder + chain] = partition[chain][2]
        expected = range(10) if arguments.level == TOP else range(2)
        if sorted(lengths) != list(expected):
            fail(f"chains {sorted(lengths)} listed, {list(expected)} expected")

        first = min(chains)
        fault_net = None
        if arguments.fault == "cut":
            flops = [cell for cell in chains[first][3] if not cell.startswith("latch:")]
            victim = flops[len(flops) // 2]
            fault_net = f"{verilog_name(victim)}.SCD"
            print(f"note: SCD of {victim} held at 0, so chain {first} must fail")
        elif arguments.fault == "length":
            lengths[first] += 1
            print(f"note: chain {first} listed one flop too long, so it must fail")
        bench = shift_bench(arguments.level, ports, lengths, fault_net)
        top = "scan_shift_tb"
        final = "SCAN SHIFT"

    bench_path = os.path.join(work, f"{top}.v")
    with open(bench_path, "w") as handle:
        handle.write(bench)

    output = simulate(work, bench_path, top, netlists, arguments.timeout)
    for line in output.splitlines():
        if re.match(r"(CHAIN|OUTPUTS|UNKNOWN|READ|SAMPLES|SCAN SHIFT|RESET X)\b", line):
            print(line)
        mismatch = re.match(r"MISMATCH chain (\d+) pattern \d+ cycle (\d+) ", line)
        if mismatch and arguments.mode == "capture":
            names = cells[int(mismatch.group(1))]
            print(f"{line} flop {names[len(names) - 1 - int(mismatch.group(2))]}")

    # The verdict needs a line for every chain and the final line.
    if arguments.mode == "capture":
        results = {int(chain): (int(count), int(errors)) for chain, count, errors in
                   re.findall(r"^CHAIN (\d+) compared (\d+) errors (\d+) ", output, re.M)}
        outputs = re.findall(r"^OUTPUTS compared (\d+) errors (\d+) ", output, re.M)
        if "SCAN CAPTURE DONE" not in output or not outputs:
            fail(f"{final} did not finish ({work}/sim.log)")
        if sorted(results) != sorted(compared):
            fail(f"results for chains {sorted(results)}, expected {sorted(compared)}")
        short = [chain for chain in compared if results[chain][0] != compared[chain]]
        if short:
            fail(f"chain {short[0]} compared {results[short[0]][0]} bits, {compared[short[0]]} expected")
        failing = [chain for chain in compared if results[chain][1] > 0]
        if failing or int(outputs[0][1]) > 0:
            fail(f"{final} differs from the reference in chains {failing} and {outputs[0][1]} output bits "
                 f"({work}/sim.log)")
        print(f"PASS  {final} {arguments.level}")
        return
    verdicts = re.findall(rf"^{final} (PASS|FAIL)$", output, re.M)
    if arguments.mode == "shift":
        reported = {int(chain) for chain in re.findall(r"^CHAIN (\d+) ", output, re.M)}
        if reported != set(lengths):
            fail(f"results for chains {sorted(reported)}, expected {sorted(lengths)}")
    if verdicts != ["PASS"]:
        fail(f"{final} {'did not finish' if not verdicts else verdicts[-1]} ({work}/sim.log)")
    print(f"PASS  {final} {arguments.level}")


if __name__ == "__main__":
    main()
