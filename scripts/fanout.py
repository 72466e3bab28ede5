#!/usr/bin/env python3
import argparse
import sys

from design_files import DesignError, check_file, connectivity, flow_settings, kit_lefs, read_lef, read_netlist

SINK_LIMIT = 24
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
PASSING = ("BUF", "INV", "HB")
CLOCK_PINS = ("CLK", "clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--top", type=int, default=20, help="registers listed")
    args = parser.parse_args()

    check_file(args.netlist)
    cells, _ = read_lef(kit_lefs(flow_settings(args.config)))
    netlist = read_netlist(args.netlist)
    drivers, sinks, root = connectivity(netlist, cells)
    instances = netlist.instances

    def output_net(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "OUTPUT":
                return root(net)
        return None

    # buffers and inverters whose loads are scan inputs or scan outputs alone
    scan_only = {}

    def leads_to_scan(name, depth=0):
        if name in scan_only:
            return scan_only[name]
        net = output_net(name)
        result = depth < 32 and net is not None and bool(sinks[net]) and all(
            is_scan(sink, depth + 1) for sink in sinks[net])
        scan_only[name] = result
        return result

    def is_scan(sink, depth=0):
        name, pin = sink
        if name == "PORT":
            return pin.startswith("scan_out")
        if pin == "SI":
            return True
        return instances[name][0].startswith(PASSING) and leads_to_scan(name, depth)

    # functional sinks reached through buffer and inverter trees
    def reach(net, depth=0):
        count = 0
        for sink in sinks[net]:
            name, pin = sink
            if is_scan(sink):
                continue
            if name != "PORT" and instances[name][0].startswith(PASSING) and depth < 32:
                following = output_net(name)
                count += reach(following, depth + 1) if following else 0
            else:
                count += 1
        return count

    judged = []
    clock_nets = []
    scan_sinks = 0
    for name, (cell, pins) in instances.items():
        if not cell.startswith(REGISTERS):
            continue
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) != "OUTPUT":
                continue
            net = root(net)
            if len(drivers[net]) != 1:
                raise DesignError(f"net {net} of {name}/{pin} has {len(drivers[net])} drivers")
            if any(sink[1] in CLOCK_PINS for sink in sinks[net] if sink[0] != "PORT"):
                clock_nets.append(f"{name}/{pin}")
                continue
            functional = [sink for sink in sinks[net] if not is_scan(sink)]
            scan_sinks += len(sinks[net]) - len(functional)
            judged.append((len(functional), reach(net), name, pin))
    if not judged:
        raise DesignError(f"{args.netlist}: no registers")

    judged.sort(key=lambda entry: (-entry[0], -entry[1], entry[2]))
    print(f"{len(judged)} register outputs judged, limit {SINK_LIMIT} sinks on the output net")
    print(f"left out: {scan_sinks} scan sinks (scan inputs of the next flop and scan-out buffers, "
          f"loaded only in shift mode)")
    print(f"left out: {len(clock_nets)} register outputs that drive clock pins (clock nets, built by the clock tree)"
          + (": " + ", ".join(clock_nets[:5]) if clock_nets else ""))
    print()
    print(f"{'sinks':>5} {'through buffers':>15}  register")
    for count, reached, name, pin in judged[: args.top]:
        print(f"{count:>5} {reached:>15}  {name}/{pin}")
    over = [entry for entry in judged if entry[0] > SINK_LIMIT]
    print()
    worst = judged[0]
    verdict = "FAIL" if over else "pass"
    print(f"{verdict} largest fan-out {worst[0]} sinks ({worst[2]}/{worst[3]}), limit {SINK_LIMIT}, "
          f"{len(over)} register outputs over")
    return 1 if over else 0


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    try:
        sys.exit(main())
    except (DesignError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL fan-out can't be measured: {error}")
        sys.exit(1)
