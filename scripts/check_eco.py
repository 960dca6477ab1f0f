#!/usr/bin/env python3
"""Compare an ECO's DEF with the DEF it started from: registers, macros and the clock network must be unchanged."""

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|fakediode)_")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "pins": {}}
                elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not masters:
        sys.exit("check_eco: no MACRO in " + ", ".join(paths))
    return masters


def statements(lines, section):
    """Yield each ';'-terminated statement of a DEF section as one string."""
    inside = False
    statement = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ValueError(f"no complete {section} section")


def read_def(path):
    components = {}
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        for text in statements(lines, "COMPONENTS"):
            words = text.split()
            if words[0] != "-":
                raise ValueError(f"{path}: unreadable component: {text[:80]}")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not place:
                raise ValueError(f"{path}: component {words[1]} has no place")
            components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        for text in statements(lines, "NETS"):
            words = text.split()
            if words[0] != "-":
                raise ValueError(f"{path}: unreadable net: {text[:80]}")
            head, _, tail = text.partition(" + ")
            connections = frozenset(tuple(pair.split()) for pair in re.findall(r"\( ([^()]+?) \)", head))
            wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*", " + " + tail)
            wiring = wiring.group(0) if wiring else ""
            nets[words[1]] = {
                "connections": connections,
                "clock": "+ USE CLOCK" in text,
                "wiring": hashlib.sha1(" ".join(wiring.split()).encode()).hexdigest() if wiring else None,
            }
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return components, nets


def clock_network(components, nets, masters, clock_ports):
    """Nets, buffers and gates reached from the clock ports, up to the clock pins of registers and macros."""
    loads = {}
    drives = {}
    for name, net in nets.items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                continue
            master = masters[components[owner][0]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drives[(owner, pin)] = name
            elif direction == "INPUT":
                loads.setdefault(name, []).append((owner, pin))
    found_nets, buffers, gates = set(), set(), set()
    todo = [name for name, net in nets.items() if any(pair[0] == "PIN" and pair[1] in clock_ports
                                                      for pair in net["connections"])]
    if len(todo) != len(clock_ports):
        raise ValueError(f"expected one net for each of the clock ports {', '.join(clock_ports)}, found {len(todo)}")
    while todo:
        name = todo.pop()
        if name in found_nets:
            continue
        found_nets.add(name)
        for owner, pin in loads.get(name, []):
            master = masters[components[owner][0]]
            pins = master["pins"]
            outputs = [p for p, info in pins.items() if info["direction"] == "OUTPUT"]
            inputs = [p for p, info in pins.items() if info["direction"] == "INPUT"]
            if master["class"] == "BLOCK" or pins[pin]["use"] == "CLOCK" and "GCLK" not in pins:
                continue
            if "GCLK" in pins and pin == "CLK":
                gates.add(owner)
            elif len(inputs) == 1 and len(outputs) == 1:
                buffers.add(owner)
            else:
                continue
            for output in outputs:
                if (owner, output) in drives:
                    todo.append(drives[(owner, output)])
    return found_nets, buffers, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("final", help="DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF; give each library's")
    parser.add_argument("--clock", action="append", help="clock port (default pix_clk and cfg_clk)")
    arguments = parser.parse_args()
    clock_ports = arguments.clock or ["pix_clk", "cfg_clk"]

    masters = read_lef(arguments.lef)
    try:
        start_cells, start_nets = read_def(arguments.start)
        final_cells, final_nets = read_def(arguments.final)
        missing = sorted({cell[0] for cell in start_cells.values()} - set(masters))
        if missing:
            raise ValueError("no LEF for " + ", ".join(missing[:5]))
        clock_nets, clock_buffers, clock_gates = clock_network(start_cells, start_nets, masters, clock_ports)
    except (ValueError, KeyError) as error:
        sys.exit(f"check_eco: {error}")

    def is_register(master):
        pins = masters[master]["pins"]
        return "GCLK" not in pins and any(info["use"] == "CLOCK" for info in pins.values())

    groups = {
        "registers": sorted(name for name, cell in start_cells.items() if is_register(cell[0])),
        "macros": sorted(name for name, cell in start_cells.items() if masters[cell[0]]["class"] == "BLOCK"),
        "clock buffers": sorted(clock_buffers),
        "clock gates": sorted(clock_gates),
    }
    failures = []
    for group, names in groups.items():
        changed = [name for name in names if final_cells.get(name) != start_cells[name]]
        print(f"check_eco: {len(names)} {group}, {len(changed)} changed")
        for name in changed:
            failures.append(f"{group[:-1]} {name}: {start_cells[name]} became {final_cells.get(name, 'removed')}")

    marked = {name for name, net in start_nets.items() if net["clock"]}
    unmarked = sorted(marked - clock_nets)
    print(f"check_eco: {len(clock_nets)} clock nets from {', '.join(clock_ports)} ({len(marked)} marked as clock)")
    for name in unmarked:
        failures.append(f"clock net {name} is marked as clock but not reached from the clock ports")
    for name in sorted(clock_nets):
        net = final_nets.get(name)
        if net is None:
            failures.append(f"clock net {name}: removed")
        elif net["connections"] != start_nets[name]["connections"]:
            failures.append(f"clock net {name}: connections changed")
        elif net["wiring"] != start_nets[name]["wiring"]:
            failures.append(f"clock net {name}: wiring changed")

    # Cell changes, physical-only cells aside
    start_logic = {name: cell for name, cell in start_cells.items() if not PHYSICAL.search(cell[0])}
    final_logic = {name: cell for name, cell in final_cells.items() if not PHYSICAL.search(cell[0])}
    added = final_logic.keys() - start_logic.keys()
    removed = start_logic.keys() - final_logic.keys()
    kept = start_logic.keys() & final_logic.keys()
    resized = [name for name in kept if start_logic[name][0] != final_logic[name][0]]
    moved = [name for name in kept if start_logic[name][1:] != final_logic[name][1:]]
    rerouted = [name for name in start_nets.keys() & final_nets.keys()
                if start_nets[name]["wiring"] != final_nets[name]["wiring"]]
    changed = len(added) + len(resized) + len(moved)
    print(f"check_eco: start {len(start_logic)} cells, final {len(final_logic)}")
    print(f"check_eco: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, "
          f"nets rerouted {len(rerouted)}")
    print(f"check_eco: added, resized and moved {changed} = {100.0 * changed / len(start_logic):.2f}% of the start")

    for failure in failures[:20]:
        print("check_eco: FAIL " + failure)
    if failures:
        sys.exit(f"check_eco: {len(failures)} differences in registers, macros or the clock network")
    print("check_eco: registers, macros and the clock network are unchanged")


if __name__ == "__main__":
    main()
