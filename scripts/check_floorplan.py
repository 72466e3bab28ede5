#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

ROW_SLACK = 0.27
REPAIR_GROWTH = 0.04
BAND_TOLERANCE = 0.2
SLVT_SHARE = 0.25
RAY = ("ray_valid", "ray_ready", "ray_origin", "ray_direction", "ray_tmin", "ray_tmax", "ray_tag", "ray_instance")
NORTH = ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out", "apb_")

failures = []


def rule(name, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


def read_config(path):
    script = f"""
        source {path}
        foreach array {{design floorplan macros pins taps grid routing scan place repair}} {{
            if {{[array exists $array]}} {{
                foreach key [lsort [array names $array]] {{ puts [format "%s(%s)\\t%s" $array $key [set ${{array}}($key)]] }}
            }}
        }}
    """
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    config = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        config[name] = value
    return config


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"size": None, "pins": {}, "class": ""}
            elif cell and words[0] == "CLASS" and pin is None:
                cells[cell]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif cell and words[0] == "SIZE":
                cells[cell]["size"] = (float(words[1]), float(words[3]))
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell]["pins"][pin] = words[1]
            elif cell and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


# statements of one DEF section, each joined into one line
def statements(path, section):
    inside = False
    current = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    raise SystemExit(f"{path}: no section {section}")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "cell": match.group(2),
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for text in statements(path, "PINS"):
        name = re.match(r"- (\S+)", text).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "supply": special,
        }
    for text in statements(path, "NETS"):
        name = re.match(r"- (\S+)", text).group(1)
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--stage", choices=("global", "detail"), default="detail",
                        help="global: cells are not legal yet, so only rows are held to the halos")
    args = parser.parse_args()

    config = read_config(args.config)
    platform = config["design(platform)"]
    vts = config["design(vts)"].split()
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in config["design(macros)"].split()]
    cells = read_lef(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]

    def um(value):
        return value / dbu

    # outline
    die_left, die_bottom, die_right, die_top = (um(value) for value in design["die"])
    die_width, die_height = die_right - die_left, die_top - die_bottom
    aspect = float(config["floorplan(aspect)"])
    rule("die aspect", abs(die_width / die_height - aspect) < 0.005 * aspect and die_width > die_height,
         f"{die_width:.2f} x {die_height:.2f} um")
    rows = design["rows"]
    core_left = um(min(row[0] for row in rows))
    core_bottom = um(min(row[1] for row in rows))
    core_right = max(um(row[0] + row[2] * row[3]) for row in rows)
    core_top = max(um(row[1]) for row in rows) + ROW_SLACK
    core_width, core_height = core_right - core_left, core_top - core_bottom
    # the outline frozen with the RTL, held to the flow's settings to the nanometre
    frozen_die = [float(value) for value in config["floorplan(die)"].split()]
    frozen_core = [float(value) for value in config["floorplan(core)"].split()]
    die_box = [die_left, die_bottom, die_right, die_top]
    core_box = [core_left, core_bottom, core_right, core_top]
    rule("frozen die", all(abs(a - b) < 1e-3 for a, b in zip(die_box, frozen_die)),
         f"{' '.join(f'{value:.3f}' for value in die_box)} um, frozen {config['floorplan(die)']}")
    rule("frozen core", all(abs(a - b) < 1e-3 for a, b in zip(core_box, frozen_core)),
         f"{' '.join(f'{value:.3f}' for value in core_box)} um, frozen {config['floorplan(core)']}")

    # utilization
    macro_names = {}
    cell_area = macro_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        cell = cells.get(component["cell"])
        if cell is None or cell["size"] is None:
            unknown.add(component["cell"])
            continue
        width, height = cell["size"]
        if cell["class"].startswith("BLOCK"):
            macro_area += width * height
            macro_names[name.split(".")[0]] = name
        else:
            cell_area += width * height
    rule("cells known", not unknown, ", ".join(sorted(unknown)))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    low, high = (float(value) for value in config["floorplan(utilization_band)"].split())
    # repair adds buffers and upsizes cells after global placement
    grown = REPAIR_GROWTH if args.stage == "detail" else 0.0
    rule("utilization", low <= utilization <= high + grown,
         f"{utilization:.3f} of a {core_width:.2f} x {core_height:.2f} um core, band {low} to {high + grown:.2f}")

    # macros
    halo = float(config["macros(halo)"])
    channel = float(config["macros(channel)"])
    keepout = float(config["macros(edge_keepout)"])
    boxes = {}
    for short, name in macro_names.items():
        component = design["components"][name]
        width, height = cells[component["cell"]]["size"]
        left, bottom = um(component["at"][0]), um(component["at"][1])
        boxes[short] = (left, bottom, left + width, bottom + height, component["orient"])
    planned = (config["macros(stash)"].split() + config["macros(reorder)"].split()
               + config["macros(record_west)"].split() + config["macros(record_east)"].split())
    rule("macros", sorted(boxes) == sorted(planned), ", ".join(sorted(boxes)))
    for short, (left, bottom, right, top, orient) in sorted(boxes.items()):
        rule(f"{short} orientation", orient in ("N", "FN"), orient)
        pins_east = orient == "FN"
        gaps = {"west": left - core_left, "east": core_right - right, "south": bottom - core_bottom, "north": core_top - top}
        bad = [f"{side} {gap:.2f}" for side, gap in gaps.items() if ROW_SLACK <= gap < keepout or gap < -1e-6]
        rule(f"{short} edges", not bad, "; ".join(bad) or "touches or keeps clear")
        front = gaps["east"] if pins_east else gaps["west"]
        problems = []
        if front < channel:
            problems.append(f"core edge {front:.2f} um in front of the pins")
        for other, (left2, bottom2, right2, top2, _) in boxes.items():
            if other == short:
                continue
            dx = max(left2 - right, left - right2, 0)
            dy = max(bottom2 - top, bottom - top2, 0)
            if max(dx, dy) < halo:
                problems.append(f"{other} {max(dx, dy):.2f} um away")
            in_front = (left2 >= right - 1e-6) if pins_east else (right2 <= left + 1e-6)
            overlaps_y = bottom2 < top and top2 > bottom
            if in_front and overlaps_y and dx < channel:
                problems.append(f"{other} {dx:.2f} um in front of the pins")
        rule(f"{short} keep-outs", not problems, "; ".join(problems) or f"channel {front:.2f} um or more")

    # halos: no row, and no legal cell, within a macro's halo
    intruders = defaultdict(int)
    legal = args.stage == "detail"
    for row in rows:
        row_box = (um(row[0]), um(row[1]), um(row[0] + row[2] * row[3]), um(row[1]) + ROW_SLACK)
        for short, (left, bottom, right, top, _) in boxes.items():
            if row_box[0] < right + halo - 1e-3 and row_box[2] > left - halo + 1e-3 and row_box[1] < top + halo - 1e-3 and row_box[3] > bottom - halo + 1e-3:
                intruders[short] += 1
    for name, component in design["components"].items():
        cell = cells.get(component["cell"])
        if not legal or not cell or cell["class"].startswith("BLOCK") or component["at"] is None:
            continue
        x, y = um(component["at"][0]), um(component["at"][1])
        width, height = cell["size"]
        for short, (left, bottom, right, top, _) in boxes.items():
            if x < right + halo - 1e-3 and x + width > left - halo + 1e-3 and y < top + halo - 1e-3 and y + height > bottom - halo + 1e-3:
                intruders[short] += 1
    rule("macro halos", not intruders, ", ".join(f"{short} {count}" for short, count in intruders.items()))

    # plan
    stash, reorder = config["macros(stash)"].split(), config["macros(reorder)"].split()
    rule("stash pair north-west, pins east",
         all(boxes[name][4] == "FN" and boxes[name][0] - core_left < ROW_SLACK for name in stash)
         and core_top - boxes[stash[0]][3] < ROW_SLACK)
    rule("reorder pair north-east, pins west",
         all(boxes[name][4] == "N" and core_right - boxes[name][2] < ROW_SLACK for name in reorder)
         and core_top - boxes[reorder[0]][3] < ROW_SLACK)

    # bus band
    bus_in = {int(re.search(r"\[(\d+)\]", name).group(1)): pin for name, pin in design["pins"].items() if name.startswith("bus_in")}
    bus_out = {int(re.search(r"\[(\d+)\]", name).group(1)): pin for name, pin in design["pins"].items() if name.startswith("bus_out")}
    rule("bus pins", sorted(bus_in) == list(range(288)) and sorted(bus_out) == list(range(288)), f"{len(bus_in)} in, {len(bus_out)} out")
    if len(bus_in) == len(bus_out) == 288:
        xs = [um(bus_in[bit]["at"][0]) for bit in range(288)]
        rule("bus bits aligned", all(bus_in[bit]["at"][0] == bus_out[bit]["at"][0] for bit in range(288)))
        rule("bus bits west to east", all(xs[bit] < xs[bit + 1] for bit in range(287)))
        rule("bus edges", all(um(bus_in[bit]["at"][1]) < core_bottom and um(bus_out[bit]["at"][1]) > core_top for bit in range(288)))
        layers = [bus_in[bit]["layer"] for bit in range(288)]
        rule("bus layers alternate", set(layers) == set(config["pins(bus_layers)"].split())
             and all(layers[bit] != layers[bit + 1] for bit in range(287))
             and all(bus_out[bit]["layer"] == layers[bit] for bit in range(288)))
        band_left, band_right = min(xs), max(xs)
        width = float(config["pins(bus_band_width)"])
        centre = (band_left + band_right) / 2 - core_left
        rule("bus band width", abs((band_right - band_left) - width) <= BAND_TOLERANCE * width, f"x {band_left:.2f} to {band_right:.2f} um")
        rule("bus band near the middle", 0.4 * core_width <= centre <= 0.6 * core_width, f"centre at {centre / core_width:.3f} of the core")
        clashes = []
        for short, (left, bottom, right, top, orient) in boxes.items():
            reach_left = left - channel if orient == "N" else left
            reach_right = right + channel if orient == "FN" else right
            if reach_left < band_right and reach_right > band_left:
                clashes.append(short)
        rule("bus band clear of macros and channels", not clashes, ", ".join(clashes))
        height = float(config["place(bus_region_height)"])
        stages = config["place(bus_stages)"].split()
        for pattern, edge in zip(stages[0::2], stages[1::2]):
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            members = [component for name, component in design["components"].items() if regex.match(name.replace("\\", ""))]
            strays = [component for component in members
                      if not band_left - 1 <= um(component["at"][0]) <= band_right + 1
                      or (um(component["at"][1]) > core_bottom + height + 1e-3 if edge == "south"
                          else um(component["at"][1]) < core_top - height - 1e-3)]
            rule(f"bus stage by the {edge} pins", len(members) == 288 and not strays, f"{len(members)} flops, {len(strays)} outside")
        records = config["macros(record_west)"].split() + config["macros(record_east)"].split()
        west = [name for name in records if boxes[name][2] <= band_left]
        east = [name for name in records if boxes[name][0] >= band_right]
        rule("records on the south edge", all(boxes[name][1] - core_bottom < ROW_SLACK for name in records))
        rule("two records west of the band, one east", len(west) == 2 and len(east) == 1, f"west {west}, east {east}")
        rule("record pins face the array", all(boxes[name][4] == "FN" for name in west) and all(boxes[name][4] == "N" for name in east))

    # pin sides
    def side(pin):
        x, y = um(pin["at"][0]), um(pin["at"][1])
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    misplaced = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        base = name.split("[")[0]
        wanted = ("west" if base in RAY else "east" if base.startswith("res_") else "south" if base.startswith("l1_") or base == "bus_in"
                  else "north" if base == "bus_out" or base.startswith(NORTH) else None)
        if wanted is None or side(pin) != wanted:
            misplaced.append(f"{name} on {side(pin)}")
    rule("pins placed", not unplaced, ", ".join(unplaced[:5]))
    rule("pin sides", not misplaced, ", ".join(misplaced[:5]))
    ray_top = max(um(pin["at"][1]) for name, pin in design["pins"].items() if name.split("[")[0] in RAY)
    rule("ray pins south of the stash pair", ray_top < min(boxes[name][1] for name in stash), f"highest at y {ray_top:.2f} um")

    # scan
    drivers = {}
    loads = defaultdict(list)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            cell = cells.get(design["components"][component]["cell"], {"pins": {}})
            if cell["pins"].get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    # the port behind a net, back through buffers, inverters and clock gates
    def trace(net, allowed):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            cell = design["components"][component]["cell"]
            inputs = [name for name in allowed if (component, name) in pin_nets]
            if not inputs or not cell.startswith(("BUF", "INV", "ICG", "HB")):
                return f"{component}/{pin}"
            net = pin_nets[(component, inputs[0])]
        return None

    # whether a net reaches an output port, forward through buffers
    def reaches(net, port):
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if component == "PIN" and pin == port:
                        return True
                    if component != "PIN" and pin == "A" and design["components"][component]["cell"].startswith(("BUF", "INV", "HB")):
                        following.append(pin_nets.get((component, "Y")))
            frontier = [net for net in following if net]
        return False

    # scan inputs that a net reaches, forward through buffers and inverters
    def scan_inputs(net):
        found = []
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if component == "PIN":
                        continue
                    cell = design["components"][component]["cell"]
                    if pin == "SI" and cell.startswith("SDFH"):
                        found.append((component, pin))
                    elif pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                        following.append(pin_nets.get((component, "Y")))
            frontier = [net for net in following if net]
        return found

    scan_flops = {name for name, component in design["components"].items() if component["cell"].startswith("SDFH")}
    plain = [name for name, component in design["components"].items() if component["cell"].startswith("DFF")]
    plain_pattern = config["scan(plain_flops)"]
    regex = re.compile("^" + re.escape(plain_pattern).replace(r"\*", ".*") + "$")
    unexpected = [name for name in plain if not regex.match(name.replace("\\", "")) and not design["components"][name]["cell"].startswith("DFFASRHQN")]
    rule("every other flop is a synchronizer stage", not unexpected, ", ".join(unexpected[:5]))

    clock_of = {}
    for flop in scan_flops:
        net = pin_nets.get((flop, "CLK"))
        clock_of[flop] = trace(net, ("CLK", "A")) if net else None
    chains = []
    seen = set()
    problems = []
    count = int(config["scan(clk_chains)"]) + int(config["scan(pclk_chains)"])
    for index in range(count):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            followers = scan_inputs(net)
            if not followers:
                break
            if len(followers) > 1:
                problems.append(f"chain {index} forks at {net}")
                break
            flop = followers[0][0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} again")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
        if not reaches(net, f"scan_out[{index}]"):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    rule("chains stitched", not problems, "; ".join(problems[:5]))
    rule("every scan flop in one chain", seen == scan_flops, f"{len(seen)} of {len(scan_flops)}")
    clk_chains = chains[: int(config["scan(clk_chains)"])]
    pclk_chains = chains[int(config["scan(clk_chains)"]):]
    lengths = [len(chain) for chain in clk_chains]
    rule("clk chains balanced", lengths and max(lengths) - min(lengths) <= 1 and min(lengths) > 0, f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
    rule("clk chains on clk", all(clock_of[flop] == "clk" for chain in clk_chains for flop in chain))
    rule("pclk chain on pclk", all(clock_of[flop] == "pclk" for chain in pclk_chains for flop in chain)
         and sum(len(chain) for chain in pclk_chains) == sum(1 for clock in clock_of.values() if clock == "pclk"),
         f"{sum(len(chain) for chain in pclk_chains)} flops")
    enables = [flop for flop in scan_flops if trace(pin_nets.get((flop, "SE")), ("A",)) != "scan_en"]
    gates = [name for name, component in design["components"].items() if component["cell"].startswith("ICG")]
    gate_enables = [gate for gate in gates if trace(pin_nets.get((gate, "SE")), ("A",)) != "scan_en"]
    rule("scan enable tree", not enables and not gate_enables, f"{len(enables)} flops and {len(gate_enables)} clock gates off scan_en")

    # threshold mix
    counted = [component["cell"] for component in design["components"].values()
               if not cells.get(component["cell"], {"class": "BLOCK"})["class"].startswith(("BLOCK", "CORE WELLTAP"))]
    slvt = sum(1 for cell in counted if cell.endswith("_SL"))
    rule("SLVT share", slvt <= SLVT_SHARE * len(counted), f"{slvt} of {len(counted)} cells, {slvt / max(len(counted), 1):.3f}")

    # settings
    low, high = config["routing(signal)"].split("-")
    rule("signal layers", low in ("M1", "M2") and high == "M7", config["routing(signal)"])
    rule("supply layers", config["routing(supply)"].split() == ["M8", "M9"] and config["grid(pin_layers)"].split() == ["M8", "M9"],
         f"{config['routing(supply)']}, block pins on {config['grid(pin_layers)']}")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, OSError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"FAIL can't judge: {error!r}")
        sys.exit(1)
