#!/usr/bin/env python3
"""Gate area behind each input pin of an SRAM macro, traced through the subcircuits of its SPICE netlist."""
import argparse
import re
import sys
from collections import defaultdict

GATE_TERMINAL = 1


def fail(message):
    sys.exit(f"sram_gate_area: {message}")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Joined continuation lines, comments dropped; SPICE names are case-insensitive
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("+"):
            if not lines:
                fail(f"{path}:{number}: continuation line with nothing to continue")
            lines[-1] = (lines[-1][0], lines[-1][1] + " " + line[1:])
        elif line and not line.startswith("*"):
            lines.append((number, line.lower()))

    subckts = {}
    pininfo = {}
    current = None
    for number, line in lines:
        words = line.split()
        if words[0] == ".subckt":
            if current is not None:
                fail(f"{path}:{number}: .subckt {words[1]} inside {current}")
            current = words[1]
            subckts[current] = {"ports": words[2:], "elements": []}
        elif words[0] == ".ends":
            if current is None:
                fail(f"{path}:{number}: .ends outside a subcircuit")
            current = None
        elif words[0].startswith("x"):
            if current is None:
                fail(f"{path}:{number}: instance outside a subcircuit")
            subckts[current]["elements"].append((number, words))
        else:
            fail(f"{path}:{number}: line not understood: {line[:60]}")
    if current is not None:
        fail(f"{path}: subcircuit {current} has no .ends")

    # Pin directions come from the *.PININFO comment, read before comments were dropped
    for match in re.finditer(r"^\*\.PININFO(.*)$", text, re.MULTILINE | re.IGNORECASE):
        for item in match.group(1).split():
            name, _, direction = item.rpartition(":")
            pininfo.setdefault(name.lower(), direction.upper())
    return subckts, pininfo


def parse_element(path, subckts, number, words):
    """Return ('device', nets, model, w, l, m) or ('instance', nets, subckt)."""
    nets = []
    params = {}
    for word in words[1:]:
        if "=" in word:
            key, _, value = word.partition("=")
            params[key] = value
        else:
            nets.append(word)
    cell = nets.pop()
    if cell in subckts:
        if len(nets) != len(subckts[cell]["ports"]):
            fail(f"{path}:{number}: {words[0]} gives {len(nets)} nets to {cell}, "
                 f"which has {len(subckts[cell]['ports'])} ports")
        return ("instance", nets, cell)
    if cell.startswith("sky130_fd_pr__") and "fet" in cell:
        if len(nets) != 4:
            fail(f"{path}:{number}: transistor {words[0]} has {len(nets)} terminals, not 4")
        values = {}
        for key in ("w", "l", "m"):
            text = params.get(key, "1" if key == "m" else None)
            if text is None or not re.fullmatch(r"[0-9]*\.?[0-9]+", text):
                fail(f"{path}:{number}: transistor {words[0]} has no plain {key.upper()} (got {text})")
            values[key] = float(text)
        return ("device", nets, cell, values["w"], values["l"], values["m"])
    fail(f"{path}:{number}: {words[0]} is of {cell}, which is neither a subcircuit of the netlist "
         f"nor a sky130 transistor")


def trace(path, subckts, cell, net, memo):
    """Gate area and the gates and diffusions on one port net of a subcircuit, with its subcircuits."""
    key = (cell, net)
    if key in memo:
        return memo[key]
    area = 0.0
    gates = defaultdict(lambda: [0, 0.0])
    diffusions = []
    for number, words in subckts[cell]["elements"]:
        if net not in words:
            continue
        element = parse_element(path, subckts, number, words)
        if element[0] == "device":
            _, nets, model, w, l, m = element
            for terminal, name in enumerate(nets):
                if name != net:
                    continue
                if terminal == GATE_TERMINAL:
                    area += w * l * m
                    entry = gates[(cell, words[0], model, w, l, m)]
                    entry[0] += 1
                    entry[1] += w * l * m
                else:
                    diffusions.append(f"{cell}/{words[0]}")
        else:
            _, nets, child = element
            for position, name in enumerate(nets):
                if name != net:
                    continue
                child_area, child_gates, child_diffusions = trace(
                    path, subckts, child, subckts[child]["ports"][position], memo)
                area += child_area
                for gate, (count, gate_area) in child_gates.items():
                    gates[gate][0] += count
                    gates[gate][1] += gate_area
                diffusions += child_diffusions
    memo[key] = (area, dict(gates), diffusions)
    return memo[key]


def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the macro's SPICE netlist from the PDK")
    parser.add_argument("macro", help="name of the macro's top subcircuit")
    parser.add_argument("--lef", help="the macro's LEF, to which the areas are added")
    parser.add_argument("--output", help="the LEF with an ANTENNAGATEAREA on every input pin")
    parser.add_argument("--devices", action="store_true", help="list the gates behind each pin class")
    args = parser.parse_args()
    if bool(args.lef) != bool(args.output):
        parser.error("--lef and --output go together")

    subckts, pininfo = read_netlist(args.netlist)
    macro = args.macro.lower()
    if macro not in subckts:
        fail(f"{args.netlist} has no subcircuit {args.macro}")
    inputs = [port for port in subckts[macro]["ports"] if pininfo.get(port) == "I"]
    if not inputs:
        fail(f"{args.macro} has no input pin in a *.PININFO line of {args.netlist}")

    # Trace every input pin; each must reach at least one gate
    memo = {}
    areas = {}
    classes = {}
    for pin in inputs:
        area, gates, diffusions = trace(args.netlist, subckts, macro, pin, memo)
        if area <= 0.0:
            fail(f"input pin {pin} of {args.macro} reaches no transistor gate")
        if diffusions:
            fail(f"input pin {pin} of {args.macro} reaches diffusion at {', '.join(diffusions[:3])}")
        areas[pin] = area
        classes.setdefault(pin_class(pin), []).append((pin, area, gates))

    print(f"{'pin class':<10} {'pins':>4} {'gate area':>10}  gates (subcircuit, device, W x L x m, count)")
    for name, members in classes.items():
        low = min(area for _, area, _ in members)
        high = max(area for _, area, _ in members)
        figure = f"{low:.4f}" if abs(high - low) < 1e-9 else f"{low:.4f}-{high:.4f}"
        summary = ", ".join(f"{cell} {device} {w:g} x {l:g} x {m:g} ({count})"
                            for (cell, device, _, w, l, m), (count, _) in sorted(members[0][2].items()))
        print(f"{name:<10} {len(members):>4} {figure:>10}  {summary if args.devices else ''}".rstrip())
    print(f"smallest gate area of any input pin: {min(areas.values()):.4f}")

    if args.lef:
        write_lef(args.lef, args.output, areas)


def write_lef(lef_path, output_path, areas):
    try:
        with open(lef_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")

    # One ANTENNAGATEAREA line after each input pin's DIRECTION line
    out = []
    pin = None
    annotated = set()
    for line in lines:
        out.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words == ["DIRECTION", "INPUT", ";"]:
            if pin is None or pin.lower() not in areas:
                fail(f"{lef_path}: input pin {pin} has no traced gate area")
            out.append(f"      ANTENNAGATEAREA {areas[pin.lower()]:.4f} ;")
            annotated.add(pin.lower())
    missing = sorted(set(areas) - annotated)
    if missing:
        fail(f"{lef_path}: no input pin in the LEF for {', '.join(missing[:5])}")
    with open(output_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
