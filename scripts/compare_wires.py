#!/usr/bin/env python3
"""Compare the wiring, fill and placement of two DEFs of one design, net by net and layer by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
DEFAULT_LAYERS = "li1 mcon met1 via met2 via2 met3"


def lef_via_layers(paths):
    vias = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == "LAYER":
                    vias[via].add(words[1].rstrip(";"))
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
    if not vias:
        sys.exit("compare_wires: no VIA in " + ", ".join(paths))
    return vias


def statements(lines, path):
    statement = []
    for line in lines:
        if line.startswith("END "):
            if statement:
                raise ValueError(f"{path}: unterminated statement {statement[0][:80]}")
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ValueError(f"{path}: a section has no END")


def read_def(path):
    """Each section of interest as a dictionary of its statements by name; other lines as they stand."""
    design = {"COMPONENTS": {}, "PINS": {}, "NETS": {}, "SPECIALNETS": {}, "VIAS": {}, "FILLS": Counter(),
              "BLOCKAGES": Counter(), "other": []}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            section = words[0]
            if section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                for text in statements(lines, path):
                    name = text.split()[1]
                    if name in design[section]:
                        raise ValueError(f"{path}: {section} names {name} twice")
                    design[section][name] = text
            elif section in ("FILLS", "BLOCKAGES"):
                for text in statements(lines, path):
                    design[section][text] += 1
            elif section not in ("END", "#"):
                design["other"].append(line.strip())
    for section in ("COMPONENTS", "NETS"):
        if not design[section]:
            raise ValueError(f"{path}: no {section}")
    return design


def split_net(text):
    head, _, tail = text.rstrip(";").strip().partition(" + ")
    connections = frozenset(CONNECTION.findall(head))
    parts = (" + " + tail).split(" + ")[1:] if tail else []
    attributes = []
    wiring = []
    for part in parts:
        if part.split()[0] in WIRE_KEYWORDS or wiring and part.split()[0] in ("SHAPE", "STYLE", "MASK"):
            wiring.append(part.strip())
        else:
            attributes.append(part.strip())
    return connections, sorted(attributes), " + ".join(wiring)


def wire_elements(wiring):
    """Split wiring into paths, each starting at ROUTED, FIXED, COVER, SHIELD or NEW, whitespace normalised."""
    elements = []
    for path in re.split(r"\s(?=(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s)", " " + wiring):
        path = " ".join(path.replace("+ ", "").split())
        if path in WIRE_KEYWORDS or path in ("", "NOSHIELD"):
            continue
        elements.append(path)
    return Counter(elements)


class Layers:
    def __init__(self, lef_vias, def_vias):
        self.vias = dict(lef_vias)
        for name, text in def_vias.items():
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if layers:
                self.vias[name] = set(layers.groups())
            else:
                self.vias[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
            if not self.vias[name]:
                raise ValueError(f"via {name} has no layers")

    def of(self, element):
        """Layers that one wiring path draws on."""
        words = element.split()
        layers = set()
        if words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
            layers.add(words[1])
            words = words[2:]
        elif words[0] == "SHIELD":
            layers.add(words[2])
            words = words[3:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                index = words.index(")", index)
            elif word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                index += 1
            elif word in ("RECT", "VIRTUAL", "TAPER") or re.fullmatch(r"-?\d+", word):
                pass
            elif word in self.vias:
                layers |= self.vias[word]
            else:
                raise ValueError(f"unparsed word {word} in wiring: {element[:120]}")
            index += 1
        return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--changed", required=True, help="nets allowed to differ, one a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF with via definitions (repeat)")
    parser.add_argument("--layers", default=DEFAULT_LAYERS,
                        help=f"layers allowed to change, separated by spaces (default: {DEFAULT_LAYERS})")
    parser.add_argument("--removed-only", default="",
                        help="layers on which the changed nets may lose old wiring but gain none, separated by spaces")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not changed:
        sys.exit(f"compare_wires: no net names in {args.changed}")
    allowed = set(args.layers.split())
    removed_only = set(args.removed_only.split())
    lef_vias = lef_via_layers(args.lef)
    try:
        before = read_def(args.before)
        after = read_def(args.after)
    except ValueError as error:
        sys.exit(f"compare_wires: {error}")
    layers_before = Layers(lef_vias, before["VIAS"])
    layers_after = Layers(lef_vias, after["VIAS"])

    faults = []
    added = Counter()
    removed = Counter()

    # Placement
    moved = [name for name in before["COMPONENTS"].keys() & after["COMPONENTS"].keys()
             if before["COMPONENTS"][name] != after["COMPONENTS"][name]]
    new_cells = after["COMPONENTS"].keys() - before["COMPONENTS"].keys()
    lost_cells = before["COMPONENTS"].keys() - after["COMPONENTS"].keys()
    print(f"cells moved/added/removed: {len(moved)}/{len(new_cells)}/{len(lost_cells)}")
    for kind, names in (("moved or changed", moved), ("added", new_cells), ("removed", lost_cells)):
        if names:
            faults.append(f"{len(names)} cells {kind}, such as {sorted(names)[0]}")

    # Header, rows, tracks, vias, pins and blockages must stand as they were.
    for section in ("other", "VIAS", "PINS", "BLOCKAGES"):
        if before[section] != after[section]:
            faults.append(f"{section if section != 'other' else 'header, rows or tracks'} differ")

    # Fill, counted by layer
    fill_changes = (after["FILLS"] - before["FILLS"]) + (before["FILLS"] - after["FILLS"])
    for text, count in fill_changes.items():
        layer = re.search(r"LAYER (\S+)", text)
        if not layer:
            sys.exit(f"compare_wires: unparsed fill statement {text[:80]}")
        (added if text in after["FILLS"] else removed)[layer.group(1)] += count
    print(f"fill shapes changed: {sum(fill_changes.values())}")
    if fill_changes:
        faults.append(f"{sum(fill_changes.values())} fill shapes differ")

    # Special nets, the power grid among them
    special_changed = []
    for name in before["SPECIALNETS"].keys() | after["SPECIALNETS"].keys():
        old = before["SPECIALNETS"].get(name, "")
        new = after["SPECIALNETS"].get(name, "")
        if old == new:
            continue
        special_changed.append(name)
        old_elements = wire_elements(split_net(old)[2]) if old else Counter()
        new_elements = wire_elements(split_net(new)[2]) if new else Counter()
        for element, count in (new_elements - old_elements).items():
            for layer in layers_after.of(element):
                added[layer] += count
        for element, count in (old_elements - new_elements).items():
            for layer in layers_before.of(element):
                removed[layer] += count
    print(f"special nets changed: {len(special_changed)}" + (f" ({' '.join(sorted(special_changed))})"
                                                             if special_changed else ""))
    if special_changed:
        faults.append(f"special nets differ: {' '.join(sorted(special_changed))}")

    # Regular nets
    rerouted = []
    reconnected = []
    by_net = defaultdict(set)
    gained = defaultdict(set)
    for name in before["NETS"].keys() | after["NETS"].keys():
        old = before["NETS"].get(name)
        new = after["NETS"].get(name)
        if old == new:
            continue
        if new is None or (old is None and name not in changed):
            faults.append(f"net {name} is {'added' if old is None else 'removed'}")
            continue
        if old is None:
            old = new.split("+", 1)[0] + "+ USE SIGNAL"
            reconnected.append(name)
        old_connections, old_attributes, old_wiring = split_net(old)
        new_connections, new_attributes, new_wiring = split_net(new)
        if old_connections != new_connections and name not in reconnected:
            reconnected.append(name)
        if old_attributes != new_attributes and name in before["NETS"]:
            faults.append(f"net {name} changes its attributes")
        old_elements = wire_elements(old_wiring)
        new_elements = wire_elements(new_wiring)
        if old_elements != new_elements:
            rerouted.append(name)
        for element, count in (new_elements - old_elements).items():
            for layer in layers_after.of(element):
                added[layer] += count
                by_net[name].add(layer)
                gained[layer].add(name)
        for element, count in (old_elements - new_elements).items():
            for layer in layers_before.of(element):
                removed[layer] += count
                by_net[name].add(layer)
        if name not in changed:
            faults.append(f"net {name} differs but is not in the changed list")

    unchanged = sorted(changed - set(rerouted) - set(reconnected))
    for label, names in (("nets rerouted", rerouted), ("nets with other pins", reconnected),
                         ("listed nets that did not change", unchanged)):
        print(f"{label}: {len(names)}" + (f" ({' '.join(sorted(names))})" if names else ""))

    layers = sorted(added.keys() | removed.keys())
    print("layers changed: " + (" ".join(layers) if layers else "none"))
    for layer in layers:
        print(f"  {layer:6} {added[layer]:7} shapes added {removed[layer]:7} removed")
    for layer in layers:
        if layer in removed_only and layer not in allowed:
            if added[layer]:
                faults.append(f"layer {layer} gains shapes on nets {' '.join(sorted(gained[layer])[:10])}, "
                              "where only removal is allowed")
            continue
        if layer not in allowed:
            nets = sorted(name for name, net_layers in by_net.items() if layer in net_layers)
            faults.append(f"layer {layer} changed, outside {' '.join(sorted(allowed))}"
                          + (f", on nets {' '.join(nets[:10])}" if nets else ""))

    if faults:
        for fault in faults:
            print(f"compare_wires: FAIL {fault}")
        sys.exit(1)
    print("compare_wires: pass")


if __name__ == "__main__":
    main()
