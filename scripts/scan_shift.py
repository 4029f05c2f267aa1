#!/usr/bin/env python3
import argparse
import gzip
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

CHAIN_COUNT = 8
LEAD = 8  # zeros ahead of the walking one
SCAN_PERIOD_NS = 10
TOP = "bev_splat"
TESTBENCH = "bev_splat_scan_tb"
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class ScanError(Exception):
    pass


def plain_name(name):
    return re.sub(r"[\\\s]", "", name)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return re.sub(r"\s+", "", text)


# NETLIST
def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ScanError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ScanError(f"no module {TOP} in {path}")
    body = match.group(1)

    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            for name in declaration.group(5).split(","):
                ports[name.strip()] = (declaration.group(1), width)
            continue
        if word == "assign":
            sides = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not sides:
                raise ScanError(f"unparsed assign in {path}: {statement[:80]}")
            assigns.append((net_name(sides.group(1)), net_name(sides.group(2))))
            continue
        if word in KEYWORDS or statement.startswith("("):
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ScanError(f"unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", instance.group(3)):
            if net.strip() and not net.strip().startswith("{"):
                pins[pin] = net_name(net)
        instances[plain_name(instance.group(2))] = (instance.group(1), pins)
    if not instances:
        raise ScanError(f"no cell instances in {path}")
    return ports, instances, assigns


# CHAIN REPORT
def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read chain report {path}: {error.strerror}")
    chains = [[] for _ in range(CHAIN_COUNT)]
    expected_position = [0] * CHAIN_COUNT
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or int(fields[0]) >= CHAIN_COUNT:
            raise ScanError(f"{path}:{number}: unparsed line '{line}'")
        chain = int(fields[0])
        if fields[1] == "lockup":
            chains[chain].append(("lockup", plain_name(fields[2])))
        elif fields[1].isdigit():
            if int(fields[1]) != expected_position[chain]:
                raise ScanError(f"{path}:{number}: position {fields[1]} out of order in chain {chain}")
            expected_position[chain] += 1
            chains[chain].append(("flop", plain_name(fields[2])))
        else:
            raise ScanError(f"{path}:{number}: unparsed line '{line}'")
    return chains


# CELL MODELS
def liberty_cells(liberty_dir, wanted):
    files = sorted(Path(liberty_dir).glob("*_SS_*.lib*"))
    if not files:
        raise ScanError(f"no SS Liberty files in {liberty_dir}")
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = text[start:end]
    return cells


def verilog_expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return f"1'b{function}"
    if not re.fullmatch(r"[\w\s!*+&|^()]+", function):
        raise ScanError(f"unsupported Liberty function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def parse_liberty_cell(name, text):
    pins = {}
    for block in re.split(r"(?m)^\s*(?=pin\s*\()", text)[1:]:
        pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", block).group(1)
        direction = re.search(r"(?m)^\s*direction\s*:\s*\"?(\w+)\"?\s*;", block)
        function = re.search(r"(?m)^\s*function\s*:\s*\"([^\"]*)\"\s*;", block)
        pins[pin] = (direction.group(1) if direction else "internal", function.group(1) if function else None)
    storage = None
    ff = re.search(r"(?m)^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
    latch = re.search(r"(?m)^\s*latch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
    for kind, match in (("ff", ff), ("latch", latch)):
        if match:
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", match.group(3)))
            storage = (kind, match.group(1), match.group(2), attributes)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
    return pins, storage, gate.group(1) if gate else None


def generated_model(name, text):
    pins, storage, gate = parse_liberty_cell(name, text)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # The statetable of the clock gate is not translated. Its latch is open
    # while CLK is low and takes ENA or SE.
    if gate:
        if gate != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
            raise ScanError(f"no model for clock gate {name} ({gate})")
        lines += ["  reg enable;",
                  "  always_latch if (!CLK) enable <= ENA | SE;",
                  "  assign GCLK = CLK & enable;",
                  "endmodule"]
        return "\n".join(lines)

    if storage:
        kind, state, inverse, attributes = storage
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if kind == "ff":
            if "clocked_on" not in attributes or "next_state" not in attributes:
                raise ScanError(f"flop {name} lacks clocked_on or next_state")
            if "clear" in attributes or "preset" in attributes:
                raise ScanError(f"no model for flop {name} with asynchronous clear or preset")
            lines += [f"  wire clocked_on = {verilog_expression(attributes['clocked_on'])};",
                      f"  always @(posedge clocked_on) {state} <= {verilog_expression(attributes['next_state'])};"]
        else:
            if "enable" not in attributes or "data_in" not in attributes:
                raise ScanError(f"latch {name} lacks enable or data_in")
            lines += [f"  always_latch if ({verilog_expression(attributes['enable'])}) "
                      f"{state} <= {verilog_expression(attributes['data_in'])};"]

    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ScanError(f"output {name}.{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def kit_modules(model_dir):
    modules = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"(?ms)^module\s+(\w+)\s*\(.*?^endmodule", text):
            modules.setdefault(match.group(1), match.group(0))
    return modules


def write_cell_models(cell_types, liberty_dir, model_dir, work):
    library = liberty_cells(liberty_dir, cell_types)
    kit = kit_modules(model_dir)
    generated, copied, empty = [], [], []
    for name in sorted(cell_types):
        if PHYSICAL_ONLY.match(name):
            empty.append(f"module {name};\nendmodule")
            continue
        if name not in library:
            raise ScanError(f"no Liberty cell and no model for {name}")
        text = library[name]
        sequential = re.search(r"(?m)^\s*(ff|latch|statetable)\s*\(", text)

        # The kit's RVT models serve only for combinational cells. Its
        # sequential models update through UDPs in the active region, so a
        # flop on a deeper clock branch can take its neighbour's new value in
        # a zero-delay run. Every flop and latch is generated with
        # nonblocking updates instead.
        if name.endswith("_ASAP7_75t_R") and name in kit and not sequential and "primitive" not in kit[name]:
            copied.append(kit[name])
        else:
            generated.append(generated_model(name, text))

    (work / "cells_generated.sv").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(generated + empty) + "\n")
    (work / "cells_kit.v").write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(copied) + "\n")
    return len(generated), len(copied), len(empty), library


# STRUCTURAL TRACE
# Buffers and inverters between chain elements are followed from net to net,
# so the trace also counts inversions that repair has added.
def single_input_cells(library):
    kinds = {}
    for name, text in library.items():
        pins, storage, gate = parse_liberty_cell(name, text)
        if storage or gate:
            continue
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            continue
        function = outputs[0][1].replace(" ", "").strip("()")
        if function == inputs[0]:
            kinds[name] = (inputs[0], outputs[0][0], 0)
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kinds[name] = (inputs[0], outputs[0][0], 1)
    return kinds


def trace_chain(elements, chain, instances, loads, repeaters):
    net = f"scan_in[{chain}]"
    parity = 0
    targets = [(name, "SI" if kind == "flop" else "D", "QN" if kind == "flop" else "Q", kind) for kind, name in elements]
    targets.append((None, None, None, "port"))
    for name, input_pin, output_pin, kind in targets:
        found = None
        queue = deque([(net, 0)])
        seen = {net}
        while queue and found is None:
            current, inversions = queue.popleft()
            for load_name, pin in loads.get(current, ()):
                if kind == "port" and load_name == "port" and pin == f"scan_out[{chain}]":
                    found = inversions
                    break
                if load_name == name and pin == input_pin:
                    found = inversions
                    break
                if load_name in repeaters:
                    following, inverting = repeaters[load_name]
                    if following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + inverting))
        if found is None:
            where = f"scan_out[{chain}]" if kind == "port" else f"{name}.{input_pin}"
            return None, f"no path from net {net} to {where}"
        parity += found
        if kind == "port":
            break
        _, pins = instances[name]
        if kind == "flop":
            parity += 1
        if output_pin not in pins:
            return None, f"{name}.{output_pin} is unconnected"
        net = pins[output_pin]
    return parity % 2, None


# TESTBENCH
def write_testbench(path, ports, lengths, inversions):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "axi_clk"):
            connections.append(f".{name}(scan_clock)")
        elif name in ("rst_n", "axi_rst_n", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    spans = [LEAD + 1 + length + 4 * ((length + 3) // 4 + 1) for length in lengths]
    cycles = max(length + span for length, span in zip(lengths, spans))
    half_period = SCAN_PERIOD_NS / 2
    path.write_text(f"""`timescale 1ns/1ps
module {TESTBENCH};
  localparam int CHAINS = {CHAIN_COUNT};
  localparam int LEAD = {LEAD};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};
  localparam int SPAN [CHAINS] = '{{{', '.join(str(span) for span in spans)}}};
  localparam bit INVERT [CHAINS] = '{{{', '.join(str(bit) for bit in inversions)}}};

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  {TOP} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #{half_period} scan_clock = ~scan_clock;

  // Zeros, a walking one that crosses the chain, then 0011 repeated over
  // the chain's length, then zeros while it is flushed.
  function automatic logic stream(int chain, int index);
    int pattern_start = LEAD + 1 + LENGTH[chain];
    if (index == LEAD) return 1'b1;
    if (index < pattern_start || index >= SPAN[chain]) return 1'b0;
    return ((index - pattern_start) % 4) >= 2;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int ones [CHAINS];
  int first_bad [CHAINS];
  int index;
  logic expected;

  // SHIFT AND COMPARE
  // The bit driven before edge n leaves scan_out after edge n + LENGTH, and
  // is read at the falling edge that follows.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = stream(k, 0);
      first_bad[k] = -1;
    end
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(negedge scan_clock);
      for (int k = 0; k < CHAINS; k++) begin
        index = edge_count - LENGTH[k];
        if (index >= 0 && index < SPAN[k]) begin
          expected = stream(k, index) ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] === 1'b1) ones[k]++;
          if ($isunknown(scan_out[k])) unknowns[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = index;
              $display("SCAN MISMATCH chain %0d bit %0d edge %0d expected %b got %b", k, index, edge_count, expected, scan_out[k]);
            end
          end
        end
        scan_in[k] = stream(k, edge_count);
      end
    end
    for (int k = 0; k < CHAINS; k++)
      $display("SCAN RESULT chain %0d length %0d checked %0d mismatches %0d unknown %0d ones %0d first_bad %0d",
               k, LENGTH[k], checked[k], mismatches[k], unknowns[k], ones[k], first_bad[k]);
    $display("SCAN END edges %0d", CYCLES);
    $finish;
  end
endmodule
""")
    return spans, cycles


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--liberty-dir", required=True, help="folder of the SS Liberty views")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--macro-model", action="append", default=[], required=True)
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--simulator", required=True, help="simulator command, as the make variable SIM")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    try:
        for model in args.macro_model:
            if not Path(model).is_file():
                raise ScanError(f"cannot read macro model {model}")
        chains = read_chains(args.chains)
        ports, instances, assigns = read_netlist(args.netlist)
        for name in ("clk", "axi_clk", "scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise ScanError(f"netlist has no port {name}")

        # CELL MODELS
        cell_types = {cell for cell, _ in instances.values() if "_ASAP7_75t_" in cell}
        generated, copied, empty, library = write_cell_models(cell_types, args.liberty_dir, args.cell_models, work)
        print(f"cell models: {generated} generated from Liberty, {copied} from the kit, {empty} empty")

        # STRUCTURE
        repeaters = {}
        kinds = single_input_cells(library)
        loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            kind = kinds.get(cell)
            if kind and kind[0] in pins and kind[1] in pins:
                repeaters[name] = (pins[kind[1]], kind[2])
            for pin, net in pins.items():
                loads[net].append((name, pin))
        for index, (target, source) in enumerate(assigns):
            loads[source].append((f"assign {index}", "A"))
            repeaters[f"assign {index}"] = (target, 0)
        for k in range(CHAIN_COUNT):
            loads[f"scan_out[{k}]"].append(("port", f"scan_out[{k}]"))

        lengths, inversions, problems = [], [], []
        for k, elements in enumerate(chains):
            flops = sum(1 for kind, _ in elements if kind == "flop")
            missing = [name for _, name in elements if name not in instances]
            problem = None
            if flops == 0:
                problem = "no flops in the chain report"
            elif missing:
                problem = f"{len(missing)} elements not in the netlist, first {missing[0]}"
            parity = None
            if problem is None:
                parity, problem = trace_chain(elements, k, instances, loads, repeaters)
            lengths.append(max(flops, 1))
            inversions.append(parity if parity is not None else flops % 2)
            problems.append(problem)

        scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
        chained = sum(1 for elements in chains for kind, _ in elements if kind == "flop")
        print(f"netlist: {len(instances)} instances, {scan_flops} scan flops, {chained} on the chains")

        # SIMULATION
        testbench = work / "bev_splat_scan_tb.sv"
        spans, cycles = write_testbench(testbench, ports, lengths, inversions)
        command = shlex.split(args.simulator) + [
            str(testbench), args.netlist, *args.macro_model,
            str(work / "cells_generated.sv"), str(work / "cells_kit.v"), "--top", TESTBENCH]
        log_path = work / "simulation.log"
        print(f"simulating {cycles} shift cycles, log in {log_path}")
        simulation_start = time.monotonic()
        with open(log_path, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        simulation_time = time.monotonic() - simulation_start
        log_text = log_path.read_text(errors="replace")
        results = {}
        for match in re.finditer(r"SCAN RESULT chain (\d+) length (\d+) checked (\d+) mismatches (\d+) "
                                 r"unknown (\d+) ones (\d+) first_bad (-?\d+)", log_text):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        mismatch_lines = {int(match.group(1)): match.group(0) for match in
                          re.finditer(r"SCAN MISMATCH chain (\d+) .*", log_text)}
        finished = re.search(r"SCAN END edges \d+", log_text) is not None
        if result.returncode != 0 or not finished:
            print(f"simulator error: exit {result.returncode}, "
                  f"{'finished' if finished else 'no end line'}; last lines of {log_path}:")
            for line in log_text.splitlines()[-15:]:
                print(f"  {line}")
            failed = True

        # RESULTS
        for k in range(CHAIN_COUNT):
            flops = sum(1 for kind, _ in chains[k] if kind == "flop")
            lockups = len(chains[k]) - flops
            polarity = "inverting" if inversions[k] else "non-inverting"
            head = f"chain {k}: {flops} flops, {lockups} lockup latches, {polarity}"
            verdict = []
            if problems[k]:
                verdict.append(f"structure FAILED ({problems[k]})")
            if k not in results:
                verdict.append("no simulation result")
            else:
                length, checked, mismatches, unknowns, ones, first_bad = results[k]
                if checked != spans[k] or mismatches or unknowns:
                    detail = f"{mismatches} of {checked} bits wrong, {unknowns} unknown"
                    if k in mismatch_lines:
                        detail += f", first: {mismatch_lines[k].split(' ', 4)[4]}"
                    verdict.append(f"shift FAILED ({detail})")
                else:
                    verdict.append(f"{checked} bits returned after {length} cycles")
            chain_failed = bool(problems[k]) or k not in results or "FAILED" in verdict[-1]
            failed |= chain_failed
            print(f"{head}, {', '.join(verdict)}: {'FAIL' if chain_failed else 'pass'}")
        print(f"simulation {simulation_time:.0f} s, total {time.monotonic() - start:.0f} s")
    except ScanError as error:
        print(f"error: {error}")
        failed = True

    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
