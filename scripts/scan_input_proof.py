#!/usr/bin/env python3
"""Structural proof that the core chains' scan inputs carry no data in functional mode.

The functional mode's SDC holds scan_en low and takes the setup checks from the core chains' scan_in ports
off (constraints/dpm_top_func_scan.sdc). That exception holds only if each such port reaches nothing but SI
pins of scan flops, through buffers and inverters, and each of those flops' SE follows scan_en through
non-inverting buffers, and if a scan flop's next state with SE low does not depend on SI. This script shows
all three on the final netlists of the top and the partition, with the cells' functions read from their
Liberty. Its last line is scan_input_proof: PASS and it exits 0 when all hold; otherwise it prints each break,
ends with scan_input_proof: FAIL and exits 1, also when a netlist, a cell or a port cannot be read.
"""
import argparse
import glob
import gzip
import itertools
import re
import sys


class ProofError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """cell name -> {'pins': {pin: (direction, function)}, 'next_state': str or None}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            pins = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", block(body, bus.end() - 1))
                pins[bus.group(1)] = (direction.group(1) if direction else "", None)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
            cells[name] = {"pins": pins, "next_state": state.group(1) if state else None}
    return cells


BRACES = re.compile(r"[{}]")


def block(text, start):
    """the text of the brace block that opens at text[start]"""
    depth = 0
    for match in BRACES.finditer(text, start):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[start + 1:match.start()]
    raise ProofError("unbalanced braces in a Liberty file")


def evaluate(expression, values):
    """a Liberty Boolean expression with ! * + ^ and parentheses"""
    python = expression
    for name in sorted(values, key=len, reverse=True):
        python = re.sub(r"\b%s\b" % re.escape(name), "V_" + name, python)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    if re.search(r"\b(?!V_|not\b|and\b|or\b)[A-Za-z_]\w*", python):
        raise ProofError("expression %r names a pin that is not an input" % expression)
    return bool(eval(python, {"__builtins__": {}}, {"V_" + k: bool(v) for k, v in values.items()}))


def buffer_kind(cell):
    """'buffer', 'inverter' or None for a cell with one input and one output"""
    inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in cell["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None or cell["next_state"]:
        return None
    pin = inputs[0]
    low = evaluate(outputs[0][1], {pin: 0})
    high = evaluate(outputs[0][1], {pin: 1})
    if (low, high) == (False, True):
        return "buffer"
    if (low, high) == (True, False):
        return "inverter"
    return None


def scan_flop_ignores_si(cell):
    """True when the cell's next state with SE low is the same for either SI"""
    state = cell["next_state"]
    if state is None or "SE" not in cell["pins"] or "SI" not in cell["pins"]:
        return False
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", state)))
    others = [n for n in names if n not in ("SE", "SI")]
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values), SE=0)
        if evaluate(state, dict(assignment, SI=0)) != evaluate(state, dict(assignment, SI=1)):
            return False
    return True


# netlists

def read_netlist(path):
    """module name -> {'ports': {bit: direction}, 'insts': {name: (cell, {pin bit: net})}, 'widths': {port: bits}}"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "insts": {}, "widths": {}, "assigns": []}
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for port in [p.strip() for p in declaration.group(4).split(",")]:
                    port = unescape(port)
                    if declaration.group(2) is not None:
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        bits = ["%s[%d]" % (port, i) for i in range(max(high, low), min(high, low) - 1, -1)]
                    else:
                        bits = [port]
                    module["widths"][port] = bits
                    for bit in bits:
                        module["ports"][bit] = declaration.group(1)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                module["assigns"].append((unescape(target.strip()), unescape(source.strip())))
            else:
                instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise ProofError("%s: cannot read the statement %r" % (path, statement[:80]))
                pins = {}
                for pin in re.finditer(r"\.\s*(\\\S+\s|\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", instance.group(3), re.S):
                    pins[unescape(pin.group(1).strip())] = pin.group(2)
                module["insts"][unescape(instance.group(2))] = (instance.group(1), pins)
        modules[name] = module
    return modules


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expression_bits(expression, widths):
    """the nets of a connection, most significant first"""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        bits = []
        for part in split_concat(inner):
            bits.extend(expression_bits(part, widths))
        return bits
    name = unescape(expression)
    if name in widths and len(widths[name]) > 1:
        return list(widths[name])
    return [name]


def split_concat(inner):
    parts = []
    current = []
    escaped = False
    for char in inner:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [p.strip() for p in parts if p.strip()]


class Module:
    """connectivity of one module: each net's driver and loads"""

    def __init__(self, name, data, cells, modules):
        self.name = name
        self.ports = data["ports"]
        self.insts = {}
        self.loads = {}
        self.driver = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            elif direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in data["assigns"]:
            self.insts["assign " + target] = ("assign", {"A": source, "Y": target})
            self.loads.setdefault(source, []).append(("assign " + target, "A"))
            self.driver[target] = ("assign " + target, "Y")
        for inst, (cell, pins) in data["insts"].items():
            if cell in modules:
                sub = modules[cell]
                connections = {}
                for pin, expression in pins.items():
                    bits = sub["widths"].get(pin)
                    nets = expression_bits(expression, data["widths"])
                    if bits is None:
                        raise ProofError("%s: %s has no port %s" % (name, cell, pin))
                    if len(nets) != len(bits):
                        raise ProofError("%s: %s/%s joins %d nets to %d bits" % (name, inst, pin, len(nets), len(bits)))
                    connections.update(zip(bits, nets))
                directions = {bit: sub["ports"][bit] for bit in connections}
            else:
                if cell not in cells:
                    if not pins:
                        continue
                    raise ProofError("%s: cell %s of %s has no Liberty" % (name, cell, inst))
                connections = {}
                directions = {}
                for pin, expression in pins.items():
                    direction = cells[cell]["pins"].get(pin, ("", None))[0]
                    if direction == "":
                        raise ProofError("%s: %s has no pin %s in its Liberty" % (name, cell, pin))
                    nets = expression_bits(expression, data["widths"])
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                        directions[pin] = direction
                    else:
                        for index, net in enumerate(reversed(nets)):
                            connections["%s[%d]" % (pin, index)] = net
                            directions["%s[%d]" % (pin, index)] = direction
            self.insts[inst] = (cell, connections)
            for pin, net in connections.items():
                if net == "" or re.match(r"\d+'[bh]", net):
                    continue
                if directions[pin] == "input":
                    self.loads.setdefault(net, []).append((inst, pin))
                elif directions[pin] == "output":
                    if net in self.driver:
                        raise ProofError("%s: net %s has two drivers" % (name, net))
                    self.driver[net] = (inst, pin)


class Proof:
    def __init__(self, cells, top, partition_module, enable):
        self.cells = cells
        self.top = top
        self.partition_module = partition_module
        self.enable = enable
        self.breaks = []
        self.si_pins = 0
        self.partition_inputs = set()
        self.flop_cells = set()
        self.buffers = 0

    def kind(self, module, inst):
        cell = module.insts[inst][0]
        if cell == "assign":
            return "buffer"
        if cell in self.cells:
            return buffer_kind(self.cells[cell])
        return None

    def output_net(self, module, inst):
        cell, connections = module.insts[inst]
        if cell == "assign":
            return connections["Y"]
        for pin, net in connections.items():
            if self.cells[cell]["pins"][pin][0] == "output":
                return net
        raise ProofError("%s: %s has no output" % (module.name, inst))

    def input_net(self, module, inst):
        cell, connections = module.insts[inst]
        if cell == "assign":
            return connections["A"]
        for pin, net in connections.items():
            if self.cells[cell]["pins"][pin][0] == "input":
                return net
        raise ProofError("%s: %s has no input" % (module.name, inst))

    def forward(self, module, start, source, partitions):
        """every load reached from the net start through buffers and inverters"""
        seen = set()
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = module.loads.get(net, [])
            if not loads:
                self.breaks.append("%s: %s reaches no load on %s" % (module.name, source, net))
            for inst, pin in loads:
                if inst == "port":
                    self.breaks.append("%s: %s reaches the output port %s" % (module.name, source, pin))
                    continue
                cell = module.insts[inst][0]
                if cell == self.partition_module and module is self.top:
                    self.partition_inputs.add(pin)
                    partitions.append((inst, pin))
                    continue
                if self.kind(module, inst) is not None:
                    self.buffers += 1
                    queue.append(self.output_net(module, inst))
                    continue
                if pin == "SI" and cell in self.cells and scan_flop_ignores_si(self.cells[cell]):
                    self.si_pins += 1
                    self.flop_cells.add(cell)
                    self.check_enable(module, inst, source)
                    continue
                self.breaks.append("%s: %s reaches %s/%s (%s)" % (module.name, source, inst, pin, cell))

    def backward_to_port(self, module, net):
        """the input port that drives net through non-inverting buffers, or a description of what drives it"""
        for _ in range(1000):
            driver = module.driver.get(net)
            if driver is None:
                return None, "nothing drives %s" % net
            inst, pin = driver
            if inst == "port":
                return pin, None
            kind = self.kind(module, inst)
            if kind != "buffer":
                return None, "%s/%s (%s) drives %s" % (inst, pin, module.insts[inst][0], net)
            net = self.input_net(module, inst)
        return None, "a loop of buffers ends at %s" % net

    def check_enable(self, module, inst, source):
        net = module.insts[inst][1].get("SE")
        if net is None:
            self.breaks.append("%s: %s has no SE connection" % (module.name, inst))
            return
        port, problem = self.backward_to_port(module, net)
        if problem or port != self.enable:
            self.breaks.append("%s: the SE of %s (reached from %s) follows %s" % (
                module.name, inst, source, problem or ("the port " + port)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--top-module", default="dpm_top")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--partition-module", default="dpm_part")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or globs")
    parser.add_argument("--ports", required=True, nargs="+", help="the top's scan inputs to prove")
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()
    try:
        paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
        if not paths:
            raise ProofError("no Liberty file matches %s" % " ".join(args.liberty))
        cells = read_liberty(paths)
        part_modules = read_netlist(args.partition)
        if args.partition_module not in part_modules:
            raise ProofError("%s has no module %s" % (args.partition, args.partition_module))
        top_modules = read_netlist(args.top)
        if args.top_module not in top_modules:
            raise ProofError("%s has no module %s" % (args.top, args.top_module))
        modules = {args.partition_module: part_modules[args.partition_module]}
        top = Module(args.top_module, top_modules[args.top_module], cells, modules)
        part = Module(args.partition_module, part_modules[args.partition_module], cells, {})
        proof = Proof(cells, top, args.partition_module, args.enable)
        for port in args.ports:
            if top.ports.get(port) != "input":
                raise ProofError("%s has no input port %s" % (args.top_module, port))
            partitions = []
            proof.forward(top, port, port, partitions)
            for inst, pin in partitions:
                proof.forward(part, pin, "%s via %s/%s" % (port, inst, pin), [])
        # the partitions' enables follow the top's
        for inst, (cell, connections) in top.insts.items():
            if cell != args.partition_module:
                continue
            net = connections.get(args.enable)
            if net is None:
                proof.breaks.append("%s: %s/%s is not connected" % (args.top_module, inst, args.enable))
                continue
            driver, problem = proof.backward_to_port(top, net)
            if problem or driver != args.enable:
                proof.breaks.append("%s: %s/%s follows %s" % (args.top_module, inst, args.enable,
                                                              problem or ("the port " + driver)))
        if proof.si_pins == 0:
            proof.breaks.append("no SI pin was reached")
    except ProofError as error:
        print("scan_input_proof: FAIL %s" % error)
        return 1
    for line in proof.breaks:
        print("BREAK " + line)
    print("scan inputs %d, SI pins %d (cells %s), partition inputs %s, buffers and inverters passed %d" % (
        len(args.ports), proof.si_pins, " ".join(sorted(proof.flop_cells)) or "none",
        " ".join(sorted(proof.partition_inputs)) or "none", proof.buffers))
    if proof.breaks:
        print("scan_input_proof: FAIL %d breaks" % len(proof.breaks))
        return 1
    print("scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows %s, and "
          "those flops' next state with SE low does not depend on SI" % args.enable)
    return 0


if __name__ == "__main__":
    sys.exit(main())
