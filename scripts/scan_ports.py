#!/usr/bin/env python3
# ============================================================================
# scan_ports.py : scan ports reach only the chains, and scan_en selects them
# ============================================================================

# The functional constraints leave the setup of the scan ports out (func
# holds scan_en at 0, and the plan budgets the scan ports in shift only).
# That exception rests on three facts of the netlist, checked here:
#   1. each scan_in port reaches, through buffers and inverters, only SI
#      pins of scan flops and scan_in pins of hard blocks;
#   2. each scan_out port is driven, through buffers and inverters, by a
#      scan flop's output or a hard block's scan_out pin;
#   3. every scan flop's SE pin comes, through buffers, from the scan_en
#      port, so that with scan_en at 0 no SI pin is selected.

import argparse
import collections

from readers import (BUFFER, FLOP, INVERTER, CheckError, Design, kit_lefs, pick_top, read_lef_macros,
                     read_verilog, run_check, verdict)


def main():
    parser = argparse.ArgumentParser(description="Scan ports reach only the chains, and scan_en selects them.")
    parser.add_argument("netlists", nargs="+", help="mapped Verilog, flat or hierarchical")
    parser.add_argument("--top", help="top module, if the netlist holds more than one root")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro in the netlist")
    arguments = parser.parse_args()

    name = "scan_ports"

    def body():
        nonlocal name
        modules = read_verilog(arguments.netlists)
        top = pick_top(modules, arguments.top)
        name = f"scan_ports_{top}"
        macros = read_lef_macros(kit_lefs() + arguments.lef)
        blocks = set(read_lef_macros(arguments.lef)) if arguments.lef else set()
        design = Design(modules, top)
        design.close()
        find = design.find

        unknown = sorted({master for _, master, _ in design.leaves if master not in macros})
        if unknown:
            raise CheckError(f"no LEF for {', '.join(unknown[:5])}")

        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        for index, (path, master, pins) in enumerate(design.leaves):
            directions = macros[master]["pins"]
            for pin, nets in pins.items():
                direction = directions.get(pin, directions.get(f"{pin}[0]"))
                if direction is None:
                    raise CheckError(f"{path}: {master} has no pin {pin} in its LEF")
                for net in nets:
                    if direction == "OUTPUT":
                        drivers[find(net)].append((index, pin))
                    elif direction == "INPUT":
                        loads[find(net)].append((index, pin))
        port_bits = {}
        for port, (direction, nets) in design.ports.items():
            for bit, net in enumerate(nets):
                label = port if len(nets) == 1 else f"{port}[{len(nets) - 1 - bit}]"
                port_bits[label] = (direction, find(net))
                if direction == "input":
                    drivers[find(net)].append((None, label))

        def is_repeater(master, pin):
            return (BUFFER.match(master) or INVERTER.match(master)) and pin == "A"

        faults = []

        # 1. scan_in ports forward to SI pins and block scan_in pins only
        scan_in = sorted(label for label, (direction, _) in port_bits.items()
                         if direction == "input" and label.startswith("scan_in"))
        if not scan_in:
            raise CheckError("no scan_in port")
        chain_heads = 0
        for label in scan_in:
            pending = [port_bits[label][1]]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for index, pin in loads.get(net, []):
                    path, master, pins = design.leaves[index]
                    if is_repeater(master, pin):
                        pending.extend(find(n) for n in pins.get("Y", []))
                    elif FLOP.match(master) and pin == "SI":
                        chain_heads += 1
                    elif master in blocks and pin.startswith("scan_in"):
                        chain_heads += 1
                    else:
                        faults.append(f"{label} reaches {path}/{pin} ({master})")

        # 2. scan_out ports come from a scan flop or a block's scan_out pin
        scan_out = sorted(label for label, (direction, _) in port_bits.items()
                          if direction == "output" and label.startswith("scan_out"))
        if not scan_out:
            raise CheckError("no scan_out port")
        for label in scan_out:
            net = port_bits[label][1]
            source = None
            for _ in range(64):
                found = drivers.get(net, [])
                if len(found) != 1:
                    source = "undriven" if not found else "several drivers"
                    break
                index, pin = found[0]
                if index is None:
                    source = f"port {pin}"
                    break
                path, master, pins = design.leaves[index]
                if (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                    net = find(pins["A"][0])
                    continue
                if FLOP.match(master) and master.startswith("SDF"):
                    source = "chain"
                elif master in blocks and pin.startswith("scan_out"):
                    source = "chain"
                else:
                    source = f"{path}/{pin} ({master})"
                break
            if source != "chain":
                faults.append(f"{label} is driven by {source or 'a buffer loop'}")

        # 3. every scan flop's SE comes from scan_en
        if "scan_en" not in port_bits:
            raise CheckError("no scan_en port")
        enable = port_bits["scan_en"][1]
        reached = set()
        pending = [enable]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for index, pin in loads.get(net, []):
                path, master, pins = design.leaves[index]
                if BUFFER.match(master) and pin == "A":
                    pending.extend(find(n) for n in pins.get("Y", []))
        scan_flops = 0
        for path, master, pins in design.leaves:
            if not (FLOP.match(master) and "SE" in pins):
                continue
            scan_flops += 1
            if not pins["SE"] or find(pins["SE"][0]) not in reached:
                faults.append(f"{path}/SE is not driven from scan_en")

        figure = f"{len(scan_in)}_in_{len(scan_out)}_out_{scan_flops}_flops"
        if faults:
            verdict(False, name, figure, f"{len(faults)} faults, first: {'; '.join(faults[:5])}")
        verdict(True, name, figure, f"{chain_heads} chain heads")

    run_check(lambda: name, body)


if __name__ == "__main__":
    main()
