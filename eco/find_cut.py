#!/usr/bin/env python3
# The lookup of the instance cache reads found_state = line_state[active_line]
# with active_line = retry_valid ? retry_line : lookup_instance[5:0], and
# found_readers = line_occupied[active_line]. In the routed 1.0 netlist the two
# bits of found_state feed the gate of busy = found_state[0] | (found_state[1]
# & found_readers), the STALE decode, and one buffer each towards all their
# other loads, and the STALE decode feeds one NOR. The nets are found by
# random signatures, proved by the solver, and written as Tcl settings.
import argparse
import gzip
import random
import re
import subprocess
import sys

LANES = 4096
LINES = 64
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def fail(message):
    sys.exit(f"find_cut: {message}")


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                section = body[pin.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', section)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            cells[match.group(1)] = (outputs, sequential)
    return cells


# netlist
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, instances = [], {}
    for statement in text[text.index(");") + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = name.strip().lstrip("\\").strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        inputs.append(name)
            continue
        if statement.startswith("assign"):
            fail(f"{path} holds an assign, which this reader does not take: {statement[:80]}")
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
    return inputs, instances


class Netlist:
    def __init__(self, inputs, instances, cells):
        self.instances = instances
        self.gates = {}
        self.sinks = {}
        self.sources = set(inputs)
        self.flops = {}
        for name, (cell, pins) in instances.items():
            outputs, sequential = cells.get(cell, ({}, True))
            for pin, net in pins.items():
                if pin in outputs:
                    if sequential or outputs[pin] is None or cell not in cells:
                        self.sources.add(net)
                    else:
                        self.gates[net] = (name, outputs[pin])
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
            if sequential and "QN" in pins:
                self.flops[name] = pins
        # macro outputs and open nets read as free values
        for net in self.sinks:
            if net not in self.gates:
                self.sources.add(net)
        self.order = self.sort()

    def sort(self):
        order, done = [], set()
        for start in self.gates:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done or net not in self.gates:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                stack += [(other, False) for other in self.inputs_of(net) if other not in done]
        return order

    def inputs_of(self, net):
        name, function = self.gates[net]
        pins = self.instances[name][1]
        return [pins[pin] for pin in re.findall(r"[A-Za-z_]\w*", function)]

    def qn(self, register):
        found = [name for name in self.flops if name.split("$")[0] == register]
        if len(found) != 1:
            fail(f"register {register}: {len(found)} flops carry its name")
        return self.flops[found[0]]["QN"]

    def simulate(self, values):
        mask = (1 << LANES) - 1
        values = dict(values)
        for net in self.order:
            name, function = self.gates[net]
            pins = self.instances[name][1]
            expression = re.sub(r"[A-Za-z_]\w*", lambda pin: f"v[{pins[pin.group(0)]!r}]", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            if function.strip() in ("0", "1"):
                expression = "m" if function.strip() == "1" else "0"
            values[net] = eval(expression, {"v": values, "m": mask}) & mask
        return values

    def cone(self, net):
        gates, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.gates:
                gates.append(current)
                stack += self.inputs_of(current)
        return gates, [item for item in seen if item not in self.gates]


# lookup targets from the register values, QN being the inverted state
def decode(bits, value, mask):
    result = mask
    for position, bit in enumerate(bits):
        result &= bit if (value >> position) & 1 else ~bit & mask
    return result


def lookup_targets(netlist, values):
    mask = (1 << LANES) - 1
    state = lambda register: ~values[netlist.qn(register)] & mask
    retry = state("u_cache.retry_valid")
    line = [(retry & state(f"u_cache.retry_line[{bit}]")) | (~retry & mask & state(f"u_intake.main_tag[{12 + bit}]"))
            for bit in range(6)]
    select = [decode(line, index, mask) for index in range(LINES)]

    def pick(table):
        result = 0
        for index in range(LINES):
            result |= select[index] & table[index]
        return result

    high = pick([state(f"u_cache.g_line[{index}].state[1]") for index in range(LINES)])
    low = pick([state(f"u_cache.g_line[{index}].state[0]") for index in range(LINES)])
    readers = []
    for index in range(LINES):
        occupied = 0
        for bit in range(7):
            occupied |= state(f"u_cache.g_line[{index}].readers[{bit}]")
        readers.append(occupied)
    return {"found_state1": high, "found_state0": low,
            "found_busy": low | (high & pick(readers)), "found_stale": high & low}


# the same targets as SMT-LIB terms over the QN nets
def smt_name(net):
    return "|" + net.replace("|", "_") + "|"


def smt_targets(netlist):
    state = lambda register: f"(not {smt_name(netlist.qn(register))})"
    retry = state("u_cache.retry_valid")
    line = [f"(ite {retry} {state(f'u_cache.retry_line[{bit}]')} {state(f'u_intake.main_tag[{12 + bit}]')})"
            for bit in range(6)]

    def chosen(index):
        return "(and " + " ".join(line[bit] if (index >> bit) & 1 else f"(not {line[bit]})" for bit in range(6)) + ")"

    def pick(table):
        return "(or " + " ".join(f"(and {chosen(index)} {table[index]})" for index in range(LINES)) + ")"

    high = pick([state(f"u_cache.g_line[{index}].state[1]") for index in range(LINES)])
    low = pick([state(f"u_cache.g_line[{index}].state[0]") for index in range(LINES)])
    readers = pick(["(or " + " ".join(state(f"u_cache.g_line[{index}].readers[{bit}]") for bit in range(7)) + ")"
                    for index in range(LINES)])
    registers = [netlist.qn("u_cache.retry_valid")]
    registers += [netlist.qn(f"u_cache.retry_line[{bit}]") for bit in range(6)]
    registers += [netlist.qn(f"u_intake.main_tag[{12 + bit}]") for bit in range(6)]
    for index in range(LINES):
        registers += [netlist.qn(f"u_cache.g_line[{index}].state[{bit}]") for bit in range(2)]
        registers += [netlist.qn(f"u_cache.g_line[{index}].readers[{bit}]") for bit in range(7)]
    terms = {"found_state1": high, "found_state0": low,
             "found_busy": f"(or {low} (and {high} {readers}))", "found_stale": f"(and {high} {low})"}
    return terms, registers


def prove(netlist, net, target, registers, z3):
    gates, sources = netlist.cone(net)
    lines = ["(set-logic QF_UF)"]
    for source in sorted(set(sources) | set(registers)):
        if source in CONSTANTS:
            lines.append(f"(define-fun {smt_name(source)} () Bool {'true' if CONSTANTS[source] else 'false'})")
        else:
            lines.append(f"(declare-const {smt_name(source)} Bool)")
    position = {gate: index for index, gate in enumerate(netlist.order)}
    for gate in sorted(gates, key=position.get):
        name, function = netlist.gates[gate]
        pins = netlist.instances[name][1]
        term = smt_function(function, lambda pin: smt_name(pins[pin]))
        lines.append(f"(define-fun {smt_name(gate)} () Bool {term})")
    lines.append(f"(assert (not (= {smt_name(net)} {target})))")
    lines.append("(check-sat)")
    result = subprocess.run([z3, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer != "unsat":
        fail(f"{net} is not proved equal to its function (solver: '{answer or result.stderr.strip()}')")
    return len(gates)


def smt_function(function, name):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] in "+^":
            operator = tokens[position]
            position += 1
            right = product()
            terms = [f"(or {terms[0]} {right})" if operator == "+" else f"(xor {terms[0]} {right})"]
        return terms[0]

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and (tokens[position] == "*" or tokens[position] == "(" or tokens[position] == "!"
                                          or re.match(r"\w", tokens[position])):
            if tokens[position] == "*":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return name(token)

    return expression()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("settings")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--z3", default="z3")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(*read_netlist(args.netlist), cells)

    # Signatures: random states, with idle lines and lines that hold the ray's
    # own tag in about half the lanes, so that the tag compare is exercised.
    generator = random.Random(args.seed)
    mask = (1 << LANES) - 1
    values = {source: generator.getrandbits(LANES) for source in sorted(netlist.sources)}
    values.update({net: mask * value for net, value in CONSTANTS.items()})
    retry_n = values[netlist.qn("u_cache.retry_valid")]
    for index in range(LINES):
        idle = generator.getrandbits(LANES)
        for bit in range(7):
            values[netlist.qn(f"u_cache.g_line[{index}].readers[{bit}]")] |= idle
        same = generator.getrandbits(LANES)
        for bit in range(10):
            active = (retry_n & values[netlist.qn(f"u_intake.main_tag[{18 + bit}]")]) | \
                     (~retry_n & values[netlist.qn(f"u_cache.retry_tag[{bit}]")])
            tag = netlist.qn(f"u_cache.g_line[{index}].tag[{bit}]")
            values[tag] = (same & active) | (~same & values[tag])
    values = netlist.simulate(values)
    targets = lookup_targets(netlist, values)

    # each function must have one net that is not a buffered copy of another
    found = {}
    for role, target in targets.items():
        if target in (0, mask):
            fail(f"{role} is constant in every lane, so the signatures say nothing")
        nets = [net for net in netlist.order if values[net] == target]
        roots = [net for net in nets if not any(values[other] == target for other in netlist.inputs_of(net))]
        if len(roots) != 1:
            fail(f"{role}: {len(roots)} nets compute it ({' '.join(roots[:5])}), one expected")
        found[role] = roots[0]

    # the busy and stale gates read both bits of the state directly
    state = {found["found_state1"], found["found_state0"]}
    gates = {}
    for role in ("found_busy", "found_stale"):
        gates[role] = netlist.gates[found[role]][0]
        if not state <= set(netlist.inputs_of(found[role])):
            fail(f"{role} ({found[role]}) does not read both found_state nets")

    # Each bit reaches its other loads through one buffer, whose output is the
    # net that the edit cuts.
    copies = {}
    for role in ("found_state1", "found_state0"):
        loads = [name for name, pin in netlist.sinks.get(found[role], []) if name not in gates.values()]
        if len(loads) != 1 or not netlist.instances[loads[0]][0].startswith("BUF"):
            fail(f"{role} reaches its other loads through {' '.join(loads) or 'nothing'}, not through one buffer")
        copy = netlist.instances[loads[0]][1]["Y"]
        if values[copy] != targets[role]:
            fail(f"the buffer {loads[0]} behind {role} gives another function")
        copies[f"{role}_copy"] = (copy, role)

    # the STALE decode's one load is a two-input NOR
    loads = netlist.sinks.get(found["found_stale"], [])
    if len(loads) != 1:
        fail(f"found_stale has {len(loads)} loads, one expected")
    nor = loads[0][0]
    outputs = [net for net in netlist.instances[nor][1].values() if net in netlist.gates and netlist.gates[net][0] == nor]
    if len(outputs) != 1:
        fail(f"{nor}, the load of found_stale, has {len(outputs)} outputs")
    other = [net for net in netlist.inputs_of(outputs[0]) if net != found["found_stale"]]
    if len(set(other)) != 1 or values[outputs[0]] != ~(values[other[0]] | targets["found_stale"]) & mask:
        fail(f"{nor}, the load of found_stale, is not a two-input NOR")
    found["not_stale"] = outputs[0]

    terms, registers = smt_targets(netlist)
    terms["not_stale"] = f"(not (or {smt_name(other[0])} {terms['found_stale']}))"
    proved = [(role, (net, role)) for role, net in found.items()] + list(copies.items())
    for role, (net, function) in proved:
        size = prove(netlist, net, terms[function], registers, args.z3)
        print(f"find_cut: {role} is {net}, driven by {netlist.gates[net][0]}, proved over a cone of {size} gates")
        found[role] = net

    with open(args.settings, "w") as stream:
        stream.write(f"# written by eco/find_cut.py from {args.netlist}\n")
        for role, net in found.items():
            stream.write(f"set cut({role}) {{{net}}}\n")
            stream.write(f"set cut({role},driver) {{{netlist.gates[net][0]}}}\n")


if __name__ == "__main__":
    main()
