#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s*)?(.*);\s*$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)


def identifiers(text):
    """Split a declaration list into names, keeping escaped names whole."""
    names = []
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", text):
        names.append(match[0])
    return names


def nets_of(body):
    """Verilog reference and timer name of every net bit that the module declares."""
    nets = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        _, high, low, rest = match.groups()
        for name in identifiers(rest):
            plain = name[1:] if name.startswith("\\") else name
            reference = name + " " if name.startswith("\\") else name
            if high is None:
                nets.setdefault(plain, reference)
            else:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    nets.setdefault(f"{plain}[{index}]", f"{reference}[{index}]")
    return nets


def instrument(arguments):
    text = open(arguments.netlist).read()
    starts = [match for match in MODULE.finditer(text)]
    pieces = []
    names = open(arguments.names, "a")
    position = 0
    found = set()
    for match in starts:
        module = match[1]
        end = text.index("\nendmodule", match.end())
        pieces.append(text[position:end])
        position = end
        if module not in arguments.module:
            continue
        found.add(module)
        index = arguments.module.index(module) + arguments.first
        nets = nets_of(text[match.end():end])
        if not nets:
            sys.exit(f"{arguments.netlist}: module {module} declares no net")
        lines = ["", "  import \"DPI-C\" context function void net_activity_sample(input int module_index, input int word,",
                 "    input longint unsigned value);"]
        plain = list(nets)
        for word in range(0, len(plain), 64):
            members = ", ".join(nets[name] for name in reversed(plain[word:word + 64]))
            lines.append(f"  always_comb net_activity_sample({index}, {word // 64}, 64'({{{members}}}));")
        pieces.append("\n".join(lines))
        for number, name in enumerate(plain):
            names.write(f"{index} {number // 64} {number % 64} {name}\n")
    pieces.append(text[position:])
    missing = set(arguments.module) - found
    if missing:
        sys.exit(f"{arguments.netlist}: no module {', '.join(sorted(missing))}")
    open(arguments.output, "w").write("".join(pieces))


def table(arguments):
    names = {}
    sizes = {}
    for line in open(arguments.names):
        module, word, bit, name = line.split(" ", 3)
        names[(module, word, bit)] = name.rstrip("\n")
        sizes[module] = sizes.get(module, 0) + 1
    windows = []
    for text in arguments.window:
        start, end, output = text.split(":", 2)
        windows.append((float(start), float(end), open(output, "w")))
    scope = arguments.scope + "."
    count = 0
    counts = open(arguments.counts)
    head = counts.readline().split()
    if len(head) != 2 or head[0] != "END":
        sys.exit(f"{arguments.counts} does not begin with the run's end")
    for start, end, _ in windows:
        if end > float(head[1]):
            sys.exit(f"window {start} to {end} ns ends after the run ({head[1]} ns)")
    for line in counts:
        fields = line.split()
        if len(fields) != 4 + 2 * len(windows):
            sys.exit(f"unparsed line {line.strip()!r} in {arguments.counts}")
        path, module, word, bit = fields[:4]
        if path == arguments.scope:
            prefix = ""
        elif path.startswith(scope):
            prefix = path[len(scope):].replace(".", "/") + "/"
        else:
            sys.exit(f"instance {path} lies outside {arguments.scope}")
        name = names.get((module, word, bit))
        if name is None:
            if 64 * int(word) + int(bit) >= sizes.get(module, 0):
                continue
            sys.exit(f"no net for module {module} word {word} bit {bit}")
        for index, (start, end, output) in enumerate(windows):
            toggles, high = float(fields[4 + 2 * index]), float(fields[5 + 2 * index])
            output.write(f"{prefix}{name} {toggles / (end - start):.6g} {high / (end - start):.6g}\n")
        count += 1
    if not count:
        sys.exit(f"{arguments.counts} holds no net")
    print(f"{count} net bits in {len(windows)} windows")


parser = argparse.ArgumentParser(description="simulated toggle rate and duty of every net of gate netlists")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("instrument", help="add a sampling call for every 64 nets of the named modules")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("names", help="table of module, word, bit and net, appended to")
command.add_argument("--first", type=int, default=0, help="index of the first named module")
command.add_argument("module", nargs="+")
command.set_defaults(run=instrument)
command = commands.add_parser("table", help="turn the simulation's counts into net activity files")
command.add_argument("counts")
command.add_argument("names")
command.add_argument("scope", help="instance whose nets are named from the top, dotted (dpm_tb.dut)")
command.add_argument("window", nargs="+", help="FROM_NS:TO_NS:OUTPUT")
command.set_defaults(run=table)
arguments = parser.parse_args()
arguments.run(arguments)
