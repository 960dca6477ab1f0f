"""Checks of one revision's hand-off folder against its DEF and the pin plan of the integration notes."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402
import slack_table  # noqa: E402

DESIGN = "sbr"
CORNERS = {"ss_100C_1v60": (100.0, 1.60), "ff_n40C_1v95": (-40.0, 1.95)}
SPEFS = {"ss_100C_1v60": "sbr_max.spef", "ff_n40C_1v95": "sbr_min.spef"}
MODES = ("func", "shift")
SLACK_GROUPS = slack_table.GROUPS

# Pin plan: signal layer by edge, supplies on met5 at both ends of each strap
SIGNAL_LAYERS = {"north": "met2", "south": "met2", "west": "met3"}
SUPPLY_LAYER = "met5"
SUPPLIES = ("VPWR", "VGND")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"ok   {name}")

    def run(self, name, function, *args):
        try:
            problems = function(*args)
        except (OSError, RuntimeError, ValueError, KeyError, IndexError, pin_order.DefError) as error:
            problems = [f"could not be checked: {error}"]
        self.report(name, problems)


def read_text(path):
    with open(path) as handle:
        return handle.read()


# Ports of the DEF, by name: direction, and the (edge, layer, x, y) of each shape
def def_ports(def_path):
    ports = {}
    for name, direction, edge, layer, x, y in pin_order.pin_rows(def_path):
        entry = ports.setdefault(name, {"direction": direction, "shapes": []})
        entry["shapes"].append((edge, layer, round(x, 3), round(y, 3)))
    return ports


def signal_ports(ports):
    return {name: entry for name, entry in ports.items() if name not in SUPPLIES}


def check_files(folder):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", "pins.csv", "interface_slack.txt", "README.txt"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS] + list(SPEFS.values())
    names += [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    problems = []
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing or empty")
    return problems


def check_pins_csv(folder, def_path):
    with open(os.path.join(folder, "pins.csv"), newline="") as handle:
        rows = list(csv.reader(handle))
    expected = [["port", "direction", "edge", "layer", "x_um", "y_um"]]
    for name, direction, edge, layer, x, y in pin_order.pin_rows(def_path):
        expected.append([name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    if rows == expected:
        return []
    problems = [f"pins.csv has {len(rows)} rows, the DEF gives {len(expected)}"]
    for index, (got, want) in enumerate(zip(rows, expected)):
        if got != want:
            problems.append(f"row {index}: {','.join(got)} where the DEF gives {','.join(want)}")
            break
    return problems


def check_pin_plan(ports):
    problems = []
    for name, entry in sorted(ports.items()):
        for edge, layer, x, y in entry["shapes"]:
            if name in SUPPLIES:
                if layer != SUPPLY_LAYER or edge not in ("west", "east"):
                    problems.append(f"{name} has a pin on {layer} at the {edge} edge ({x}, {y})")
            elif SIGNAL_LAYERS.get(edge) != layer:
                problems.append(f"{name} is on {layer} at the {edge} edge, where the plan has "
                                f"{SIGNAL_LAYERS.get(edge, 'no signal pins')}")
    for supply in SUPPLIES:
        shapes = ports.get(supply, {"shapes": []})["shapes"]
        if not shapes:
            problems.append(f"{supply} has no pin")
        west = sorted(y for edge, _, _, y in shapes if edge == "west")
        east = sorted(y for edge, _, _, y in shapes if edge == "east")
        if west != east:
            problems.append(f"{supply} straps without a pin at both ends: west {west}, east {east}")
    return problems


# LEF abstract: macro size and every pin's direction, layers and shapes
def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro or macro.group(1) != DESIGN:
        raise ValueError(f"no MACRO {DESIGN} in the LEF")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("the macro has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[^;]+|POLYGON[^;]+)\s*;", port):
                words = statement.split()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    shapes.append((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
                else:
                    raise ValueError(f"{name} has a polygon pin shape")
        pins[name] = {"direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def check_lef(folder, def_path, ports):
    size, pins = read_lef(os.path.join(folder, f"{DESIGN}.lef"))
    units, die, _ = pin_order.read_def(def_path)
    problems = []
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 0.001 for a, b in zip(size, die_size)):
        problems.append(f"LEF size {size[0]} by {size[1]}, die {die_size[0]} by {die_size[1]}")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"LEF pin {name} is no port of the DEF")
    for name in sorted(set(ports) & set(pins)):
        if pins[name]["direction"] != ports[name]["direction"]:
            problems.append(f"{name} is {pins[name]['direction']} in the LEF, {ports[name]['direction']} in the DEF")
        placed = sorted((layer, x, y) for _, layer, x, y in ports[name]["shapes"])
        if sorted(pins[name]["shapes"]) != placed:
            problems.append(f"{name} has LEF shapes {sorted(pins[name]['shapes'])[:3]}, the DEF {placed[:3]}")
    return problems


def read_text_head(path, size=1 << 16):
    with open(path) as handle:
        return handle.read(size)


# Liberty model: library corner, cell, supplies and every signal port as a pin or bus bit
def read_liberty(path):
    text = read_text(path)
    header = {}
    for key in ("nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", text, re.M)
        header[key] = float(match.group(1)) if match else None
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)
    if not cell:
        raise ValueError("no cell in the Liberty file")
    body = text[cell.end():]
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body, re.M):
        pins[match.group(1)] = match.group(2)
    supplies = re.findall(r'^\s*pg_pin\s*\(\s*"?(\w+)"?\s*\)', body, re.M)
    tree = re.search(r'pin\("pix_clk"\).*?timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*'
                     r'values\("([-\d.]+)', body, re.S)
    return cell.group(1), header, pins, supplies, float(tree.group(1)) if tree else None


def check_liberty(folder, corner, ports):
    name, header, pins, supplies, _ = read_liberty(os.path.join(folder, f"{DESIGN}_{corner}.lib"))
    temperature, voltage = CORNERS[corner]
    problems = []
    if name != DESIGN:
        problems.append(f"cell {name}, not {DESIGN}")
    if header["nom_temperature"] != temperature or header["nom_voltage"] != voltage:
        problems.append(f"library at {header['nom_temperature']} C and {header['nom_voltage']} V, "
                        f"the corner is {temperature} C and {voltage} V")
    for supply in SUPPLIES:
        if supply not in supplies:
            problems.append(f"no pg_pin {supply}")
    signals = signal_ports(ports)
    for port in sorted(set(signals) - set(pins)):
        problems.append(f"port {port} is missing")
    for pin in sorted(set(pins) - set(signals)):
        problems.append(f"pin {pin} is no port of the DEF")
    for port in sorted(set(signals) & set(pins)):
        if pins[port] != signals[port]["direction"]:
            problems.append(f"{port} is {pins[port]}, the DEF has {signals[port]['direction']}")
    return problems


def check_corners_differ(folder):
    # A fast view written with the slow library loaded carries the slow corner's clock tree delays.
    delays = {corner: read_liberty(os.path.join(folder, f"{DESIGN}_{corner}.lib"))[4] for corner in CORNERS}
    if None in delays.values():
        return [f"no max_clock_tree_path on pix_clk in {[c for c, d in delays.items() if d is None]}"]
    if not delays["ff_n40C_1v95"] < delays["ss_100C_1v60"]:
        return [f"pix_clk tree delay {delays['ff_n40C_1v95']} ns at ff is not below {delays['ss_100C_1v60']} ns at ss"]
    return []


# Netlist ports, bit by bit
def check_netlist(folder, ports):
    text = read_text(os.path.join(folder, f"{DESIGN}.v"))
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return [f"no module {DESIGN}"]
    found = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    found[f"{name}[{bit}]"] = direction
            else:
                found[name] = direction
    signals = signal_ports(ports)
    problems = [f"port {port} is missing" for port in sorted(set(signals) - set(found))]
    problems += [f"port {port} is no port of the DEF" for port in sorted(set(found) - set(signals))]
    problems += [f"{port} is {found[port]}, the DEF has {signals[port]['direction']}"
                 for port in sorted(set(found) & set(signals)) if found[port] != signals[port]["direction"]]
    return problems


def check_spef(folder):
    problems = []
    for corner, name in SPEFS.items():
        head = read_text_head(os.path.join(folder, name))
        design = re.search(r'^\*DESIGN\s+"?(\w+)"?', head, re.M)
        if not design or design.group(1) != DESIGN:
            problems.append(f"{name} is not for design {DESIGN}")
        if "*D_NET" not in read_text(os.path.join(folder, name)):
            problems.append(f"{name} holds no nets")
    return problems


def check_sdc(folder, sources):
    problems = []
    for mode, source in zip(MODES, sources):
        source_name = "/".join(os.path.normpath(source).split(os.sep)[-2:])
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.sdc"
            problems += [f"{name}: {problem}" for problem in
                         resolved_sdc_problems(read_text(os.path.join(folder, name)), source_name, corner)]
    return problems


# Resolved SDC: a header naming its generator, source and corner, then SDC commands alone with object queries alone
# in brackets, no reference pins and at least one clock and port delay
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_latency", "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock",
    "set_clock_gating_check", "set_ideal_network", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_disable_timing", "set_timing_derate", "set_input_delay", "set_output_delay", "set_input_transition",
    "set_driving_cell", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "group_path",
    "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}


def resolved_sdc_problems(text, source_name, corner):
    lines = text.splitlines()
    header = []
    for line in lines:
        if not line.startswith("#"):
            break
        header.append(line)
    header_text = "\n".join(header)
    problems = []
    if "Generated by" not in header_text or source_name not in header_text or corner not in header_text:
        problems.append(f"the header does not name its generator, {source_name} and {corner}")
    commands = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            problems.append(f"line {number}: {words[0]} is no SDC command")
        for query in re.findall(r"\[([A-Za-z_]\w*)(?=[\s\]])", line):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: [{query} ...] is no SDC object query")
        if "-reference_pin" in words:
            problems.append(f"line {number}: a reference pin is left")
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            problems.append(f"line {number}: a Tcl variable")
        commands.add(words[0])
    problems += [f"no {command}" for command in ("create_clock", "set_input_delay", "set_output_delay")
                 if command not in commands]
    return problems


def check_slack(folder):
    rows, problems = slack_table.read_table(os.path.join(folder, "interface_slack.txt"))
    if problems == ["no table header"]:
        return problems
    problems += [f"no row for {group}" for group in SLACK_GROUPS if group not in rows]
    columns = ("ss setup", "ss hold", "ff setup", "ff hold")
    for group, values in rows.items():
        problems += [f"{group}: {column} slack {value:.3f} ns is negative"
                     for column, value in zip(columns, values) if value < 0]
    return problems


def check_gds(folder, def_path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(os.path.join(folder, f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [f"top cells {tops}, not [{DESIGN}]"]
    units, die, _ = pin_order.read_def(def_path)
    box = layout.top_cell().dbbox()
    want = [value / units for value in die]
    got = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(got, want)):
        return [f"layout extent {got}, die {want}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one revision")
    parser.add_argument("--def", dest="def_path", required=True, help="the revision's final DEF")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="the revision's committed SDC files for the functional and shift modes")
    args = parser.parse_args()

    checks = Checks()
    try:
        ports = def_ports(args.def_path)
    except (OSError, pin_order.DefError) as error:
        sys.exit(f"FAIL could not read the ports of {args.def_path}: {error}")

    checks.run("files", check_files, args.folder)
    checks.run("pins.csv against the DEF", check_pins_csv, args.folder, args.def_path)
    checks.run("pin plan (met2 north and south, met3 west, supplies on met5)", check_pin_plan, ports)
    checks.run("LEF abstract against the DEF", check_lef, args.folder, args.def_path, ports)
    for corner in CORNERS:
        checks.run(f"Liberty {corner} ports", check_liberty, args.folder, corner, ports)
    checks.run("Liberty corners differ", check_corners_differ, args.folder)
    checks.run("netlist ports", check_netlist, args.folder, ports)
    checks.run("parasitics", check_spef, args.folder)
    checks.run("resolved constraints (plain SDC, no source or reference pin)", check_sdc, args.folder, args.sdc)
    checks.run("interface slack", check_slack, args.folder)
    checks.run("GDS top cell and extent", check_gds, args.folder, args.def_path)

    print(f"handoff: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
