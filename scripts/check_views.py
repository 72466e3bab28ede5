#!/usr/bin/env python3
import argparse
import re
import sys

from design_files import DesignError, check_file, open_text

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ["clk", "pclk"]
OUTPUT_LOAD = 10.0
# chains 0 to 15 shift on clk and chain 16 on pclk
CHAIN_CLOCKS = {chain: "clk" for chain in range(16)} | {16: "pclk"}
SCAN_EN_CHECKS = ("setup_rising", "hold_rising")


def read_lef(path):
    pins = {}
    blocked = set()
    size = None
    pin = None
    in_obstruction = False
    with open_text(path) as source:
        lines = source.readlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set()}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            if pin is not None:
                pin["layers"].add(words[1])
            elif in_obstruction:
                blocked.add(words[1])
            else:
                raise DesignError(f"{path}:{number}: layer outside a pin or obstruction")
    if size is None or not pins:
        raise DesignError(f"{path}: no macro size or no pins")
    return size, pins, blocked


def read_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open_text(path) as source:
        lines = source.readlines()
    for line in lines:
        match = declaration.match(line)
        if match:
            direction, high, low, names = match.groups()
            for name in names.replace(",", " ").split():
                if high is None:
                    ports[name] = direction.upper()
                else:
                    first, last = sorted((int(high), int(low)))
                    for bit in range(first, last + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
        elif ports and re.match(r"^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
            break
    if not ports:
        raise DesignError(f"{path}: no ports")
    return ports


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def read_liberty(path):
    with open_text(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    # each group is (name, arguments, attributes, subgroups)
    def group():
        nonlocal position
        name = tokens[position]
        arguments, position = bracket(position + 1)
        if tokens[position] != "{":
            raise DesignError(f"{path}: group {name} has no body")
        position += 1
        attributes = {}
        groups = []
        while tokens[position] != "}":
            head = tokens[position]
            if tokens[position + 1] == ":":
                attributes[head] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                values, after = bracket(position + 1)
                if tokens[after] == "{":
                    groups.append(group())
                else:
                    attributes[head] = values
                    position = after + (tokens[after] == ";")
            else:
                raise DesignError(f"{path}: unparsed text at '{head}'")
        position += 1
        return name, arguments, attributes, groups

    def bracket(start):
        if tokens[start] != "(":
            raise DesignError(f"{path}: expected '(' at '{tokens[start]}'")
        end = tokens.index(")", start)
        values = [token.strip('"') for token in tokens[start + 1:end] if token != ","]
        return values, end + 1

    library = group()
    if library[0] != "library":
        raise DesignError(f"{path}: no library group")
    return library


def numbers(values):
    return [float(number) for value in values for number in value.split(",")]


def liberty_cell(path):
    _, arguments, attributes, groups = read_liberty(path)
    templates = {}
    for name, template_arguments, template, _ in groups:
        if name == "lu_table_template":
            templates[template_arguments[0]] = template
    cells = [entry for entry in groups if entry[0] == "cell"]
    if len(cells) != 1:
        raise DesignError(f"{path}: {len(cells)} cells, a timing view has one")
    _, cell_name, _, cell_groups = cells[0]

    pins = {}

    def add_pin(pin_group):
        _, names, pin_attributes, timing_groups = pin_group
        arcs = [timing for kind, _, timing, tables in timing_groups if kind == "timing"]
        tables = [tables for kind, _, _, tables in timing_groups if kind == "timing"]
        pins[names[0]] = {"attributes": pin_attributes, "arcs": list(zip(arcs, tables))}

    for entry in cell_groups:
        if entry[0] == "pin":
            add_pin(entry)
        elif entry[0] == "bus":
            for inner in entry[3]:
                if inner[0] == "pin":
                    add_pin(inner)
    return {"name": cell_name[0], "library": arguments[0], "attributes": attributes,
            "templates": templates, "pins": pins}


# late delay of a table at the first input transition and the given load
def delay_at(table, templates, load):
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0], {})
    loads = numbers(attributes.get("index_2", template.get("index_2", [])))
    rows = [numbers([row]) for row in attributes["values"]]
    first = rows[0]
    if len(loads) != len(first):
        raise DesignError(f"table {arguments[0]}: {len(first)} values against {len(loads)} loads")
    if load <= loads[0]:
        return first[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return first[index - 1] + share * (first[index] - first[index - 1])
    return first[-1]


def clock_to_output(cell, clock):
    delays = {}
    for name, pin in cell["pins"].items():
        for timing, tables in pin["arcs"]:
            # the arcs with an sdf_cond hold the early times
            if timing.get("related_pin") != clock or timing.get("timing_type") != "rising_edge" or "sdf_cond" in timing:
                continue
            for table in tables:
                if table[0] in ("cell_rise", "cell_fall"):
                    delay = delay_at(table, cell["templates"], OUTPUT_LOAD)
                    delays[name] = max(delays.get(name, delay), delay)
    return delays


def chain_timing(cell):
    wrong = []
    for chain, clock in CHAIN_CLOCKS.items():
        ends = {f"scan_in[{chain}]": {"setup_rising", "hold_rising"}, f"scan_out[{chain}]": {"rising_edge"}}
        for name, kinds in ends.items():
            arcs = cell["pins"].get(name, {}).get("arcs", [])
            found = {timing.get("timing_type") for timing, _ in arcs if timing.get("related_pin") == clock}
            others = {timing.get("related_pin") for timing, _ in arcs} - {clock}
            if not kinds <= found or others:
                wrong.append(name)
    return wrong


def scan_en_timing(cell):
    arcs = cell["pins"].get("scan_en", {}).get("arcs", [])
    found = {(timing.get("related_pin"), timing.get("timing_type")) for timing, _ in arcs}
    return [f"{kind} {clock}" for clock in CLOCKS for kind in SCAN_EN_CHECKS if (clock, kind) not in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--shift-ss", required=True)
    parser.add_argument("--shift-ff", required=True)
    parser.add_argument("--scan-en", choices=("held", "timed"), default="held",
                        help="held by case analysis in both modes (release 1.0), or timed in the shift mode")
    args = parser.parse_args()

    for path in (args.lef, args.netlist, args.ss, args.ff, args.shift_ss, args.shift_ff):
        check_file(path)
    size, lef_pins, blocked = read_lef(args.lef)
    ports = read_ports(args.netlist)
    views = {"ss": liberty_cell(args.ss), "ff": liberty_cell(args.ff),
             "shift ss": liberty_cell(args.shift_ss), "shift ff": liberty_cell(args.shift_ff)}
    failures = []

    def judge(passed, text):
        print(f"{'pass' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    # abstract against the netlist
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals) if ports[name] != signals[name])
    judge(not missing and not extra and not turned,
          f"LEF pins match the netlist ports: {len(signals)} pins, {len(ports)} ports, "
          f"missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}")

    wrong_layer = sorted(name for name in signals if not lef_pins[name]["layers"] <= set(SIGNAL_LAYERS))
    judge(not wrong_layer, f"signal pins on M1 to M7: {len(wrong_layer)} elsewhere {wrong_layer[:5]}")

    supplies = {name: lef_pins.get(name) for name in SUPPLIES}
    bad_supplies = sorted(name for name, pin in supplies.items()
                          if pin is None or pin["use"] != SUPPLIES[name] or pin["layers"] != set(SUPPLY_LAYERS))
    judge(not bad_supplies, f"supply pins VDD and VSS on M8 and M9: wrong or missing {bad_supplies}")

    judge(blocked == set(SIGNAL_LAYERS), f"obstructions on M1 to M7 alone: {' '.join(sorted(blocked)) or 'none'}")

    # timing views against each other and the netlist
    for view, cell in views.items():
        directions = {name: pin["attributes"].get("direction", "").upper() for name, pin in cell["pins"].items()}
        differ = sorted(name for name in set(ports) | set(directions) if ports.get(name) != directions.get(name))
        judge(cell["name"] == "solleret_itu" and not differ,
              f"{view} Liberty cell {cell['name']} has the netlist ports: {len(directions)} pins, differing {differ[:5]}")
        not_clocks = [clock for clock in CLOCKS if cell["pins"].get(clock, {}).get("attributes", {}).get("clock") != "true"]
        judge(not not_clocks, f"{view} Liberty marks {' and '.join(CLOCKS)} as clocks: not marked {not_clocks}")
    differ = sorted(view for view, cell in views.items() if set(cell["pins"]) != set(views["ss"]["pins"]))
    judge(not differ, f"functional and shift Liberty at SS and FF have the same pins: differing from ss {differ}")

    # A mode that holds scan_en by case analysis gives it no arc, so a view of
    # such a mode with arcs on it was written without the case. With scan_en
    # timed in the shift mode, the shift views must carry its setup and hold
    # against both clocks, since it reaches the registers and clock gates of each.
    if args.scan_en == "held":
        timed = sorted(view for view, cell in views.items() if cell["pins"].get("scan_en", {}).get("arcs"))
        judge(not timed, f"scan_en held by case analysis, no arc on it: arcs in {timed}")
    else:
        timed = sorted(view for view in ("ss", "ff") if views[view]["pins"].get("scan_en", {}).get("arcs"))
        judge(not timed, f"scan_en held by case analysis in the functional views, no arc on it: arcs in {timed}")
        for view in ("shift ss", "shift ff"):
            missing = scan_en_timing(views[view])
            judge(not missing, f"{view} Liberty times scan_en with setup and hold against clk and pclk: missing {missing}")
    for view in ("shift ss", "shift ff"):
        wrong = chain_timing(views[view])
        judge(not wrong, f"{view} Liberty times each chain's scan_in and scan_out on its own clock: wrong {wrong[:5]}")

    for mode in ("", "shift "):
        for clock in CLOCKS:
            slow = clock_to_output(views[f"{mode}ss"], clock)
            fast = clock_to_output(views[f"{mode}ff"], clock)
            if not slow or set(slow) != set(fast):
                judge(False, f"{mode}{clock} clock-to-output arcs: {len(slow)} at SS, {len(fast)} at FF")
                continue
            not_faster = sorted(name for name in slow if fast[name] >= slow[name])
            worst_slow = max(slow, key=slow.get)
            worst_fast = max(fast, key=fast.get)
            judge(not not_faster,
                  f"{mode}{clock} clock-to-output below at FF on all {len(slow)} outputs: worst {slow[worst_slow]:.1f} ps "
                  f"at SS ({worst_slow}), {fast[worst_fast]:.1f} ps at FF ({worst_fast}), not faster {not_faster[:5]}")

    # shift against functional clock-to-output
    spread = []
    for corner in ("ss", "ff"):
        for clock in CLOCKS:
            functional = clock_to_output(views[corner], clock)
            shift = clock_to_output(views[f"shift {corner}"], clock)
            spread += [abs(shift[name] - functional[name]) for name in set(functional) & set(shift)]

    print()
    print(f"LEF size {size[0]} x {size[1]} um, {len(signals)} signal pins; clock-to-output at {OUTPUT_LOAD:.0f} fF "
          f"and the first clock transition of each table")
    print(f"shift and functional clock-to-output differ by at most {max(spread, default=0):.2f} ps")
    if failures:
        print(f"FAIL views: {len(failures)} checks failed")
        return 1
    print("pass views")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DesignError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL views can't be checked: {error}")
        sys.exit(1)
