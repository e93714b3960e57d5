#!/usr/bin/env python3
# =============================================================================
# wire_compare.py : routed wires of two DEF files, net by net
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# -----------------------------------------------------------------------------
# Via layers
# -----------------------------------------------------------------------------
def lef_vias(path):
    routing = []
    vias = {}
    via_name = None
    layer_name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via_name is None and len(words) > 1:
                layer_name = words[1]
            elif keyword == "TYPE" and layer_name and len(words) > 1 and words[1].upper().startswith("ROUTING"):
                routing.append(layer_name)
                layer_name = None
            elif keyword == "VIA" and len(words) > 1:
                via_name = words[1]
                vias[via_name] = []
            elif keyword == "LAYER" and via_name is not None:
                vias[via_name].append(words[1])
            elif keyword == "END" and via_name is not None and len(words) > 1 and words[1] == via_name:
                via_name = None
    return routing, vias


def def_vias(text, vias):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.append(words[index + 1])
        vias[words[1]] = layers


def next_layer(via_layers, routing, layer):
    metals = [name for name in via_layers if name in routing]
    others = [name for name in metals if name != layer]
    if len(metals) >= 2 and layer in metals and others:
        return others[0]
    if others:
        return max(others, key=routing.index)
    raise ValueError(f"via with layers {via_layers} does not leave {layer}")


# -----------------------------------------------------------------------------
# Nets and their shapes
# -----------------------------------------------------------------------------
def read_nets(path, routing, vias):
    with open(path) as def_file:
        text = def_file.read()
    def_vias(text, vias)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        words = tokens_of(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        net = {"clock": False, "pins": set(), "shapes": None}
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net["pins"].add(" ".join(words[index + 1:close]))
            index = close + 1
        routes = []
        while index < len(words):
            if words[index] == "+":
                keyword = words[index + 1]
                if keyword == "USE" and words[index + 2] == "CLOCK":
                    net["clock"] = True
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    end = index + 2
                    while end < len(words) and words[end] != "+":
                        end += 1
                    routes.append(words[index + 2:end])
                    index = end
                    continue
            index += 1
        if routes:
            net["shapes"] = shapes_of(name, routes, routing, vias)
        nets[name] = net
    return nets


def shapes_of(name, routes, routing, vias):
    segments = defaultdict(list)
    points = set()
    for route in routes:
        index = 0
        layer = None
        taper = ""
        point = None
        while index < len(route):
            word = route[index]
            if word == "NEW":
                layer = route[index + 1]
                taper = ""
                point = None
                index += 2
            elif layer is None:
                layer = word
                index += 1
            elif word == "(":
                close = route.index(")", index)
                values = route[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    if y == point[1]:
                        key = (layer, taper, "H", y)
                        segments[key].append((min(x, point[0]), max(x, point[0])))
                    elif x == point[0]:
                        key = (layer, taper, "V", x)
                        segments[key].append((min(y, point[1]), max(y, point[1])))
                    else:
                        raise ValueError(f"net {name}: diagonal segment on {layer}")
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                close = route.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in route[index + 2:close])
                points.add(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index = close + 1
            elif word == "VIRTUAL":
                close = route.index(")", index)
                values = route[index + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                index = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                taper = "taper"
                index += 1
            elif word in vias:
                points.add(("via", word, point[0], point[1]))
                layer = next_layer(vias[word], routing, layer)
                index += 1
                if index < len(route) and route[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise ValueError(f"net {name}: unknown word {word} in its routing")
    merged = {}
    for key, spans in segments.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = [tuple(span) for span in joined]
    return merged, points


def covered(spans, low, high):
    return any(start <= low and high <= end for start, end in spans)


def compare(base, eco):
    base_segments, base_points = base
    eco_segments, eco_points = eco
    if base_segments == eco_segments and base_points == eco_points:
        return "same"
    if not base_points <= eco_points:
        return "changed"
    for key, spans in base_segments.items():
        for low, high in spans:
            if not covered(eco_segments.get(key, []), low, high):
                return "changed"
    return "extended"


# -----------------------------------------------------------------------------
# Leaves that gain a flop
# -----------------------------------------------------------------------------
def read_leaves(path):
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        sys.exit(f"wire_compare: no list of leaves: {error}")
    leaves = set()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 1:
            sys.exit(f"wire_compare: unreadable line in {path}: {line}")
        leaves.add(words[0])
    if not leaves:
        sys.exit(f"wire_compare: {path} lists no leaf, but the ECO adds flops")
    return leaves


def named(names, count=10):
    shown = " ".join(sorted(names)[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--leaves", required=True,
                        help="clock leaves that gain a flop, one a line, # starts a comment")
    parser.add_argument("--report", help="list of every base net whose wires differ")
    parser.add_argument("--signal-limit", type=int, required=True,
                        help="changed base signal nets must stay below this count")
    arguments = parser.parse_args()

    leaves = read_leaves(arguments.leaves)
    routing, vias = lef_vias(arguments.tech_lef)
    if not routing or not vias:
        sys.exit(f"wire_compare: no routing layers or vias in {arguments.tech_lef}")
    base = read_nets(arguments.base_def, routing, dict(vias))
    eco = read_nets(arguments.eco_def, routing, dict(vias))

    counts = defaultdict(int)
    states = {}
    listed = []
    for name, net in sorted(base.items()):
        if net["shapes"] is None:
            continue
        kind = "clock" if net["clock"] else "signal"
        if name not in eco:
            state = "removed"
        elif eco[name]["shapes"] is None:
            state = "changed"
        else:
            state = compare(net["shapes"], eco[name]["shapes"])
        counts[kind, state] += 1
        states[name] = kind, state
        if state != "same":
            added = len(eco[name]["pins"] - net["pins"]) if name in eco else 0
            dropped = len(net["pins"] - eco[name]["pins"]) if name in eco else len(net["pins"])
            leaf = "  leaf" if name in leaves else ""
            listed.append(f"{kind:6} {state:8} pins +{added} -{dropped}  {name}{leaf}")

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(listed) + "\n")
    print(f"wire_compare: {arguments.base_def} against {arguments.eco_def}")
    for kind in ("signal", "clock"):
        total = sum(counts[kind, state] for state in ("same", "extended", "changed", "removed"))
        print(f"  {kind:6} nets {total:7d}  same {counts[kind, 'same']:7d}  extended {counts[kind, 'extended']:5d}"
              f"  changed {counts[kind, 'changed']:6d}  removed {counts[kind, 'removed']:4d}")
    unknown = {name for name in leaves if states.get(name, ("", ""))[0] != "clock"}
    leaf_states = defaultdict(int)
    for name in leaves:
        leaf_states["not a routed base clock net" if name in unknown else states[name][1]] += 1
    print(f"  leaves {len(leaves):5d}  " + "  ".join(f"{state} {count}" for state, count in sorted(leaf_states.items())))

    # A listed leaf may gain wire to its new flop but keeps every base shape.
    # Every other clock net must read the same, extended ones included.
    broken = {name for name in leaves - unknown if states[name][1] not in ("same", "extended")}
    moved = {name for name, (kind, state) in states.items()
             if kind == "clock" and state != "same" and name not in leaves}
    signal = counts["signal", "changed"] + counts["signal", "removed"]

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} listed leaves are not routed base clock nets: {named(unknown)}")
    if broken:
        failures.append(f"{len(broken)} listed leaves lost base wire: {named(broken)}")
    if moved:
        failures.append(f"{len(moved)} base clock nets changed that are not listed leaves: {named(moved)}")
    if signal >= arguments.signal_limit:
        failures.append(f"{signal} base signal nets changed, fewer than {arguments.signal_limit} allowed")
    for failure in failures:
        print(f"FAIL   {failure}")
    if failures:
        sys.exit(1)
    print(f"wire_compare: {signal} base signal nets changed, no base clock net changed,"
          f" {leaf_states['extended']} of {len(leaves)} listed leaves extended")


if __name__ == "__main__":
    main()
