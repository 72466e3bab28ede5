#!/usr/bin/env python3
import argparse
import re
import sys

from design_files import DesignError, flow_settings, kit_liberties, open_text, read_netlist

# Some of the kit's files end an attribute at the line's end without a semicolon.
LEXEME = re.compile(r'\s*(?:(?P<open>(?P<kind>\w+)\s*\((?P<args>[^)]*)\)\s*\{)|(?P<close>\})'
                    r'|(?P<simple>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*?)[ \t]*(;|\n))|(?P<complex>\w+\s*\([^)]*\)\s*;))', re.S)
KEPT_GROUPS = ("cell", "pin", "ff", "latch", "statetable")


def cell_texts(paths, wanted):
    found = {}
    for path in paths:
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        found[name] = text[match.start():position + 1]
                        break
    return found


# nested groups of one cell, keeping only what the models need
def parse_cell(text):
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    skipping = 0
    position = 0
    while position < len(text):
        match = LEXEME.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise DesignError(f"unreadable Liberty text: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            kind = match.group("kind")
            if skipping or kind not in KEPT_GROUPS:
                skipping += 1
                continue
            group = {"kind": kind, "args": [arg.strip().strip('"') for arg in match.group("args").split(",")],
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if skipping:
                skipping -= 1
            else:
                stack.pop()
        elif match.group("simple") and not skipping:
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip().strip('"')
    return root["groups"][0]


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"\w+|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.sum()
        if self.peek() is not None:
            raise DesignError(f"unreadable function {' '.join(self.tokens)}")
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.sum()
            if self.take() != ")":
                raise DesignError(f"unbalanced function {' '.join(self.tokens)}")
            return result
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]\w*$", token):
            raise DesignError(f"unreadable function {' '.join(self.tokens)}")
        return token


def verilog(text):
    return Expression(text).verilog()


LEVELS = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def model(name, cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["args"][0] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    if not outputs:
        raise DesignError(f"{name}: no output pin in the Liberty file")
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin['args'][0]}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    sequential = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    gating = cell["attributes"].get("clock_gating_integrated_cell")

    if gating:
        # enable latch, open while the clock is low
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise DesignError(f"{name}: clock gate kind {gating} has no model")
        role = {}
        for pin in pins:
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attributes"].get(attribute) == "true":
                    role[attribute] = pin["args"][0]
        enable = role["clock_gate_enable_pin"]
        if gating == "latch_posedge_precontrol":
            enable = f"({enable} | {role['clock_gate_test_pin']})"
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enable_latch;",
                  f"  always @({' or '.join([clock] + [pin for pin in inputs if pin != clock])})",
                  f"    if (!{clock}) enable_latch = {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;"]
    elif sequential:
        if len(sequential) != 1 or sequential[0]["kind"] != "ff":
            raise DesignError(f"{name}: only single flip-flops have a model")
        group = sequential[0]
        state, complement = group["args"][:2]
        attributes = group["attributes"]
        lines += [f"  reg {state};", f"  reg {complement};",
                  f"  wire clocked = {verilog(attributes['clocked_on'])};",
                  f"  wire next_state = {verilog(attributes['next_state'])};"]
        events = ["posedge clocked"]
        for control in ("clear", "preset"):
            if control in attributes:
                lines.append(f"  wire {control} = {verilog(attributes[control])};")
                events.append(f"posedge {control}")
        lines.append(f"  always @({' or '.join(events)}) begin")
        branch = "if"
        if "clear" in attributes and "preset" in attributes:
            first = LEVELS[attributes.get("clear_preset_var1", "X")]
            second = LEVELS[attributes.get("clear_preset_var2", "X")]
            lines.append(f"    if (clear && preset) begin {state} <= {first}; {complement} <= {second}; end")
            branch = "else if"
        if "clear" in attributes:
            lines.append(f"    {branch} (clear) begin {state} <= 1'b0; {complement} <= 1'b1; end")
            branch = "else if"
        if "preset" in attributes:
            lines.append(f"    {branch} (preset) begin {state} <= 1'b1; {complement} <= 1'b0; end")
            branch = "else if"
        body = f"begin {state} <= next_state; {complement} <= ~next_state; end"
        lines.append(f"    else {body}" if branch != "if" else f"    {body}")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"  assign {pin['args'][0]} = {verilog(pin['attributes']['function'])};")
    else:
        for pin in outputs:
            if "function" not in pin["attributes"]:
                raise DesignError(f"{name}: output {pin['args'][0]} has no function")
            lines.append(f"  assign {pin['args'][0]} = {verilog(pin['attributes']['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    used = {}
    for cell, pins in netlist.instances.values():
        used[cell] = used.get(cell, False) or bool(pins)
    wanted = {cell for cell in used if cell not in args.skip}
    settings = flow_settings(args.config)
    texts = cell_texts(kit_liberties(settings), wanted)

    modules = []
    for cell in sorted(wanted):
        if cell in texts:
            modules.append(model(cell, parse_cell(texts[cell])))
        elif not used[cell]:
            # a cell with no connection anywhere, such as a tap, needs no behaviour
            modules.append(f"module {cell} ();\nendmodule")
        else:
            raise DesignError(f"{cell} is not in the kit's Liberty files")
    with open(args.output, "w") as output:
        output.write(f"// generated by scripts/cell_models.py from the kit's Liberty files for {args.netlist}\n")
        output.write("\n\n".join(modules) + "\n")
    print(f"{len(modules)} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DesignError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cell models: {error}")
        sys.exit(1)
