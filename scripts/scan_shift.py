#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
EXTRA_CYCLES = 64             # pattern bits compared after each chain has filled
TOOL_SECONDS = 1800
LIBERTY_GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
LIBERTY_FLAVOURS = ("LVT", "SLVT", "RVT")
HELD_INPUTS = {"scan_mode": 1, "scan_en": 1, "rst_n": 1}


class CannotRun(Exception):
    pass


# LIBERTY EXPRESSIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"cannot read Liberty function '{text}'")
        position += 1
        return token

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            take(")")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise CannotRun(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        raise CannotRun(f"cannot read Liberty function '{text}'")
    return node


def verilog_expression(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "pin":
        return node[1]
    if kind == "not":
        return f"~{verilog_expression(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1])} {operator} {verilog_expression(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    first, second = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# LIBERTY CELLS
def liberty_tokens(text):
    return re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]]+|[(){}:;,]', text.replace("\\\n", " "))


def parse_group(tokens, position):
    """Group body from just after '{' to its '}', as (attributes, children)."""
    attributes, children = {}, []
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            attributes[name] = value.strip('"')
            continue
        if tokens[position] != "(":
            raise CannotRun(f"unexpected Liberty token {tokens[position]} after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            inner, position = parse_group(tokens, position + 1)
            children.append((name, arguments, inner))
        elif tokens[position] == ";":
            position += 1
            attributes.setdefault(name, arguments)
        else:
            attributes.setdefault(name, arguments)
    return (attributes, children), position + 1


def cell_block(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise CannotRun(f"cell {name} has no end in its Liberty file")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    tokens = liberty_tokens(text[match.end():position])
    (group, _) = parse_group(tokens, 0)
    return group


class Cell:
    def __init__(self, name, group):
        attributes, children = group
        self.name = name
        self.inputs, self.outputs, self.functions = [], [], {}
        self.sequential = None
        self.internal = []
        for kind, arguments, (pin_attributes, _) in children:
            if kind == "pin":
                direction = pin_attributes.get("direction")
                function = pin_attributes.get("function") or pin_attributes.get("state_function")
                if direction == "input":
                    self.inputs.append(arguments[0])
                elif direction == "output":
                    self.outputs.append(arguments[0])
                    if function is not None:
                        self.functions[arguments[0]] = parse_function(function)
                elif direction == "internal":
                    self.internal.append(arguments[0])
            elif kind in ("ff", "latch", "statetable"):
                if self.sequential is not None:
                    raise CannotRun(f"{name} has more than one state group")
                if kind != "statetable" and any(key in pin_attributes for key in ("clear", "preset")):
                    raise CannotRun(f"{name} has an asynchronous clear or preset, which is not modelled")
                self.sequential = (kind, arguments, pin_attributes)
        if self.sequential is None and set(self.outputs) - set(self.functions):
            raise CannotRun(f"{name} has an output without a function")

    @property
    def kind(self):
        return self.sequential[0] if self.sequential else "logic"

    def state_names(self):
        if self.kind in ("ff", "latch"):
            return self.sequential[1][:2]
        if self.kind == "statetable":
            return self.internal
        return []

    def verilog(self):
        ports = self.outputs + self.inputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += [f"  input {pin};" for pin in self.inputs]
        kind = self.kind
        if kind in ("ff", "latch"):
            state, inverse = self.sequential[1][:2]
            attributes = self.sequential[2]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            if kind == "ff":
                clock = parse_function(attributes["clocked_on"])
                if clock[0] == "pin":
                    edge = f"posedge {clock[1]}"
                elif clock[0] == "not" and clock[1][0] == "pin":
                    edge = f"negedge {clock[1][1]}"
                else:
                    raise CannotRun(f"{self.name} is clocked on '{attributes['clocked_on']}'")
                next_state = verilog_expression(parse_function(attributes["next_state"]))
                lines.append(f"  always @({edge}) {state} <= {next_state};")
            else:
                enable = verilog_expression(parse_function(attributes["enable"]))
                data = verilog_expression(parse_function(attributes["data_in"]))
                lines.append(f"  always @* if ({enable}) {state} = {data};")
        elif kind == "statetable":
            lines += self.statetable_lines()
        for pin, function in self.functions.items():
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule")
        return "\n".join(lines)

    def statetable_lines(self):
        columns, states = self.sequential[1][0].split(), self.sequential[1][1].split()
        table = self.sequential[2].get("table", "")
        if len(states) != 1 or states[0] not in self.internal:
            raise CannotRun(f"{self.name} has a statetable of more than one state")
        state = states[0]
        lines = [f"  reg {state};", "  always @* begin", f"    casez ({{{', '.join(columns)}}})"]
        for row in table.split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(columns) or fields[1] != ["-"]:
                raise CannotRun(f"{self.name} has a statetable row that is not modelled: {row.strip()}")
            pattern = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in fields[0])
            result = fields[2][0]
            action = {"L": f"{state} = 1'b0;", "H": f"{state} = 1'b1;", "N": ";"}.get(result)
            if action is None:
                raise CannotRun(f"{self.name} has a statetable result '{result}'")
            lines.append(f"      {len(columns)}'b{pattern}: {action}")
        lines += [f"      default: {state} = 1'bx;", "    endcase", "  end"]
        return lines


def liberty_files():
    directory = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {flavour} SS Liberty under {directory}")
            files.append(found[0])
    return files


def read_cells(names):
    cells, missing = {}, set(names)
    for path in liberty_files():
        if not missing:
            break
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in sorted(missing):
            if f"({name})" in text or f'("{name}")' in text:
                group = cell_block(text, name)
                if group is not None:
                    cells[name] = Cell(name, group)
        missing -= set(cells)
    return cells, missing


# NETLIST
def netlist_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=]", text)


class Netlist:
    def __init__(self, path):
        self.ports = {}                # name: (direction, width or None)
        self.instances = {}            # name: (master, {pin: net})
        self.aliases = {}
        tokens = netlist_tokens(path.read_text())
        self.top = None
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                self.top = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif tokens[position] == "endmodule":
                position += 1
                if self.top:
                    break
            elif tokens[position] in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif tokens[position] == "assign":
                position = self.assignment(tokens, position)
            else:
                position = self.instance(tokens, position)
        if self.top is None:
            raise CannotRun(f"{path} holds no module")

    @staticmethod
    def reference(tokens, position):
        """One net reference, as its canonical name, or a constant (None)."""
        token = tokens[position]
        if "'" in token:
            return None, position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name, position

    def declaration(self, tokens, position):
        direction = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != "," and direction != "wire":
                self.ports[tokens[position]] = (direction, width)
            position += 1
        return position + 1

    def assignment(self, tokens, position):
        target, position = self.reference(tokens, position + 1)
        if tokens[position] != "=":
            raise CannotRun(f"unreadable assign near '{' '.join(tokens[position - 3:position + 3])}'")
        source, position = self.reference(tokens, position + 1)
        if tokens[position] != ";":
            raise CannotRun(f"unreadable assign near '{' '.join(tokens[position - 3:position + 3])}'")
        if target is not None and source is not None:
            self.aliases[target] = source
        return position + 1

    def instance(self, tokens, position):
        master, name = tokens[position], tokens[position + 1]
        if tokens[position + 2] != "(":
            raise CannotRun(f"unreadable statement near '{' '.join(tokens[position:position + 6])}'")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CannotRun(f"unreadable connection in {name} near '{' '.join(tokens[position:position + 4])}'")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                pins[pin] = None
                depth = 0
                while True:
                    depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            elif tokens[position] != ")":
                net, position = self.reference(tokens, position)
                if net is not None:
                    pins[pin] = net
            if tokens[position] != ")":
                raise CannotRun(f"unreadable connection {name}.{pin}")
            position += 1
        if tokens[position + 1] != ";":
            raise CannotRun(f"instance {name} is not closed")
        self.instances[name] = (master, pins)
        return position + 2

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        direction, width = self.ports.get(name, (None, None))
        if direction is None:
            return []
        if width is None:
            return [name]
        low, high = min(width), max(width)
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.inputs and net is not None:
                    self.loads.setdefault(netlist.resolve(net), []).append((name, pin))
        self.port_loads = {}
        for port in netlist.ports:
            if netlist.ports[port][0] == "output":
                for bit in netlist.port_bits(port):
                    self.port_loads.setdefault(netlist.resolve(bit), []).append(bit)

    def role(self, instance):
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.kind == "ff" and "SI" in cell.inputs and "SE" in cell.inputs:
            return "flop"
        if cell.kind == "latch":
            return "latch"
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            return "buffer"
        return None

    def inversion(self, instance, input_pin):
        """1 when the instance's output, in shift mode, is the complement of input_pin."""
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        output = cell.outputs[0]
        results = []
        for value in (0, 1):
            values = {pin: 0 for pin in cell.inputs}
            values.update({"SE": 1, input_pin: value})
            if cell.kind == "logic":
                results.append(evaluate(cell.functions[output], values))
                continue
            state, inverse = cell.state_names()
            attributes = cell.sequential[2]
            stored = evaluate(parse_function(attributes["next_state" if cell.kind == "ff" else "data_in"]), values)
            values.update({state: stored, inverse: 1 - stored})
            results.append(evaluate(cell.functions[output], values))
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        raise CannotRun(f"{instance} ({master}) does not pass {input_pin} to {output}")

    def output_net(self, instance):
        master, pins = self.netlist.instances[instance]
        output = self.cells[master].outputs[0]
        return self.netlist.resolve(pins[output]) if output in pins else None

    def successors(self, net):
        """Scan inputs, lockup latch inputs and scan outputs reached from net, with the inversions on the way."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                role = self.role(instance)
                if (role == "flop" and pin == "SI") or (role == "latch" and pin == "D"):
                    found.append((role, instance, parity))
                elif role == "buffer":
                    pending.append((self.output_net(instance), parity ^ self.inversion(instance, pin)))
        return found

    def trace(self, scan_in):
        net = self.netlist.resolve(scan_in)
        flops, latches, parity, visited = 0, 0, 0, set()
        while True:
            following = self.successors(net)
            if len(following) != 1:
                where = "nothing" if not following else ", ".join(item[1] for item in following)
                return {"flops": flops, "latches": latches, "parity": parity, "end": None,
                        "error": f"net {net} after {flops} flops reaches {where}"}
            role, name, path_parity = following[0]
            parity ^= path_parity
            if role == "port":
                return {"flops": flops, "latches": latches, "parity": parity, "end": name, "error": None}
            if name in visited:
                return {"flops": flops, "latches": latches, "parity": parity, "end": None,
                        "error": f"the chain returns to {name}"}
            visited.add(name)
            parity ^= self.inversion(name, "SI" if role == "flop" else "D")
            flops += role == "flop"
            latches += role == "latch"
            net = self.output_net(name)


# SIMULATION
def macro_models(masters):
    design = json.loads((ROOT / "design.json").read_text())
    models = {}
    for name in design.get("macros") or []:
        for file in design["files"]:
            if Path(file).stem == name:
                models[name] = ROOT / file
    missing = [master for master in masters if master not in models]
    if missing:
        raise CannotRun(f"no model for {', '.join(sorted(missing))}")
    return [models[master] for master in sorted(masters)]


def write_bench(work, netlist, cycles):
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        if port in ("scan_in", "scan_out", "scan_clk"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({{{size}{{1'b{HELD_INPUTS.get(port, 0)}}}}})")
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join([
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg scan_clk = 1'b0;",
        f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {netlist.top} dut (",
        ",\n".join(connections),
        "  );",
        "  initial begin",
        f"    $readmemb(\"{work / 'patterns.mem'}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_clk = 1'b0;",
        "      #1;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      scan_clk = 1'b1;",
        "      #5;",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]) + "\n")
    return bench


def run(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {TOOL_SECONDS} s")
    log.write_text(f"$ {' '.join(map(str, command))}\n{result.stdout}\n{result.stderr}")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CannotRun(f"{command[0]} failed (exit {result.returncode}), log {log}\n{tail}")
    return result.stdout


def read_shifts(output, cycles):
    shifts = {}
    ended = False
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01xz]{%d})" % CHAINS, line)
        if match:
            shifts[int(match.group(1))] = match.group(2)
        elif line == "SHIFT END":
            ended = True
        elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line):
            raise CannotRun(f"unparsed simulator line: {line}")
    if not ended or sorted(shifts) != list(range(cycles)):
        raise CannotRun("the shift bench did not reach its end")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("netlist", type=Path, help="Verilog written from the database, e.g. build/mcp/4_place.v")
    parser.add_argument("--chains", type=Path, help="chain report (JSON with 'chains') to hold the traced lengths to")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = arguments.work.resolve()

    failures = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")
        if not arguments.netlist.exists():
            raise CannotRun(f"{arguments.netlist} is missing")
        work.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(arguments.netlist)
        masters = {master for master, _ in netlist.instances.values()}
        cells, unknown = read_cells(masters)
        # Taps and other cells without pins in the netlist get empty modules
        used = {master for master, pins in netlist.instances.values() if pins}
        empty = sorted(unknown - used)
        macros = macro_models(unknown & used)
        print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances of {len(masters)} masters, "
              f"{len(unknown & used)} macro masters, {len(empty)} masters without pins")

        # TRACE
        scan_ins, scan_outs = netlist.port_bits("scan_in"), netlist.port_bits("scan_out")
        if len(scan_ins) != CHAINS or len(scan_outs) != CHAINS:
            raise CannotRun(f"the netlist has {len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs, "
                            f"not {CHAINS}")
        tracer = Tracer(netlist, cells)
        chains = [tracer.trace(f"scan_in[{chain}]") for chain in range(CHAINS)]
        for chain, trace in enumerate(chains):
            if trace["error"]:
                failures.append(f"chain {chain}: broken, {trace['error']}")
            elif trace["end"] != f"scan_out[{chain}]":
                failures.append(f"chain {chain}: ends at {trace['end']}")
            elif trace["flops"] == 0:
                failures.append(f"chain {chain}: holds no flop")
        if arguments.chains:
            reported = json.loads(arguments.chains.read_text())["chains"]
            for entry in reported:
                chain = int(re.search(r"\[(\d+)\]", entry["scan_in"]).group(1))
                count = sum(run["count"] for run in entry["runs"] if run["kind"] == "flop")
                if count != chains[chain]["flops"]:
                    failures.append(f"chain {chain}: {chains[chain]['flops']} flops traced, {count} in {arguments.chains}")

        # MODELS AND BENCH
        models = work / "cells.v"
        models.write_text("\n\n".join([cells[name].verilog() for name in sorted(cells)]
                                       + [f"module {name} ();\nendmodule" for name in empty]) + "\n")
        lengths = [trace["flops"] for trace in chains]
        cycles = max(lengths) + EXTRA_CYCLES
        generator = random.Random(arguments.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        (work / "patterns.mem").write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
        bench = write_bench(work, netlist, cycles)

        # SHIFT
        program = work / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), str(bench), str(models),
             *map(str, macros), str(arguments.netlist.resolve())], work / "compile.log", work)
        shifts = read_shifts(run(["vvp", "-n", str(program)], work / "simulate.log", work), cycles)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        kind = "" if isinstance(error, CannotRun) else f"{type(error).__name__} "
        print(f"scan shift cannot run: {kind}{error}")
        print("SCAN SHIFT ERROR")
        return 2

    # COMPARISON
    for chain, trace in enumerate(chains):
        if trace["error"] or trace["end"] != f"scan_out[{chain}]":
            continue
        length, parity = trace["flops"], trace["parity"]
        wrong = []
        for cycle in range(length, cycles):
            seen = shifts[cycle][CHAINS - 1 - chain]
            expected = str(patterns[chain][cycle - length] ^ parity)
            if seen != expected:
                wrong.append(f"cycle {cycle} gave {seen}, expected {expected}")
        status = "ok" if not wrong else "FAIL"
        print(f"{status:5} chain {chain:2}: {length} flops, {trace['latches']} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}, {cycles - length} bits compared")
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {cycles - length} bits wrong, first {wrong[0]}")

    for failure in failures:
        print(f"  {failure}")
    print(f"{CHAINS} chains, {sum(trace['flops'] for trace in chains)} flops, {cycles} shift cycles")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
