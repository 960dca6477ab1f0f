#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the patched DEF, leaving every other byte as it was."""

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit(f"splice_def: no net names in {path}")
    return names


def net_statements(path):
    """Yield the lines of each NETS statement of a DEF, and every other line alone with None."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                yield None, [line]
                continue
            if line.startswith("END NETS"):
                if statement:
                    raise ValueError(f"{path}: unterminated net statement {statement[0].strip()[:80]}")
                inside = False
                yield None, [line]
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                words = statement[0].split()
                if len(words) < 2 or words[0] != "-":
                    raise ValueError(f"{path}: unreadable net statement {statement[0].strip()[:80]}")
                yield words[1], statement
                statement = []
    if inside:
        raise ValueError(f"{path}: no END NETS")


def split_net(lines):
    """Connections, other attributes and wiring of one net statement."""
    text = " ".join(line.strip() for line in lines).rstrip(";").strip()
    head, _, tail = text.partition(" + ")
    connections = frozenset(CONNECTION.findall(head))
    attributes = []
    wiring = []
    for part in (" + " + tail).split(" + ")[1:] if tail else []:
        keyword = part.split()[0]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or wiring and keyword not in ("USE", "SOURCE", "WEIGHT"):
            wiring.append(part)
        else:
            attributes.append(part.strip())
    return connections, sorted(attributes), " + ".join(wiring)


def via_definitions(path):
    vias = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("- "):
                vias[line.split()[1]] = line.strip()
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF, the changed nets without wiring or with their old wiring")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("output", help="final DEF")
    args = parser.parse_args()

    changed = read_names(args.nets)
    wanted = set(changed)

    routed = {}
    for name, lines in net_statements(args.routed):
        if name in wanted:
            routed[name] = lines
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"splice_def: {len(missing)} changed nets are not among the routed DEF's nets, such as {missing[0]}")

    # Vias that the routed nets name must mean the same in the patched DEF.
    patched_vias = via_definitions(args.patched)
    routed_vias = via_definitions(args.routed)
    faults = []
    for name, definition in routed_vias.items():
        if patched_vias.get(name, definition) != definition:
            faults.append(f"via {name} is defined differently in the two DEFs")

    replaced = set()
    partial = args.output + ".partial"
    with open(partial, "w") as output:
        for name, lines in net_statements(args.patched):
            if name not in wanted:
                output.writelines(lines)
                continue
            old_connections, old_attributes, _ = split_net(lines)
            new_connections, new_attributes, wiring = split_net(routed[name])
            if new_connections != old_connections:
                faults.append(f"net {name} connects other pins in the routed DEF")
            if new_attributes != old_attributes:
                faults.append(f"net {name} has other attributes in the routed DEF: {' + '.join(new_attributes)}")
            if len(new_connections) > 1 and "ROUTED" not in wiring:
                faults.append(f"net {name} is not routed in the routed DEF")
            for via in re.findall(r"\) (\S+)", wiring):
                if via in routed_vias and via not in patched_vias:
                    faults.append(f"net {name} uses via {via}, which the patched DEF does not define")
            output.writelines(routed[name])
            replaced.add(name)

    absent = wanted - replaced
    if absent:
        faults.append(f"{len(absent)} changed nets are not in the patched DEF, such as {sorted(absent)[0]}")
    if faults:
        os.remove(partial)
        for fault in faults:
            print(f"splice_def: {fault}")
        sys.exit(f"splice_def: {len(faults)} faults, no DEF written")
    os.replace(partial, args.output)
    print(f"splice_def: {len(replaced)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
