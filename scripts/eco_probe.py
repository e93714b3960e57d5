#!/usr/bin/env python3
# =============================================================================
# eco_probe.py : one base wire segment moved in a DEF copy
# =============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|\+ FIXED|NEW) )(\S+) \( (-?\d+) (-?\d+)( \d+)? \) \( (\S+) (\S+)( \d+)? \)\s*$")


def net_record(text, name):
    section = re.search(r"^NETS \d+ ;$", text, re.M)
    if not section:
        sys.exit("eco_probe: no NETS section")
    start = re.compile(r"^\s*- " + re.escape(name) + r"(\s|$)", re.M).search(text, section.end())
    if not start:
        sys.exit(f"eco_probe: no net {name}")
    end = re.compile(r";\s*$", re.M).search(text, start.start())
    return start.start(), end.end()


def points(record):
    found = set()
    for line in record.splitlines():
        point = None
        for x, y in POINT.findall(line):
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            found.add(point)
    return found


def inside(point, first, second):
    axis = 1 if first[1] == second[1] else 0
    low, high = sorted((first[1 - axis], second[1 - axis]))
    return point[axis] == first[axis] and low < point[1 - axis] < high


def segments(record):
    found = []
    for line in record.splitlines():
        match = SEGMENT.match(line)
        if not match:
            continue
        prefix, layer, x1, y1, extension, x2, y2, _ = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if (x1, y1) != (x2, y2):
            found.append((line, prefix, layer, (x1, y1), (x2, y2), extension or ""))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("out_def")
    parser.add_argument("--net", required=True)
    parser.add_argument("--detour", type=float, required=True, help="distance of the detour in um")
    arguments = parser.parse_args()

    with open(arguments.base_def) as base_file:
        base_text = base_file.read()
    with open(arguments.eco_def) as eco_file:
        text = eco_file.read()

    # Only a segment that the base has as well is moved, so the probe never
    # takes a wire that the ECO added.
    base_start, base_end = net_record(base_text, arguments.net)
    base_segments = {(layer, *sorted((first, second)))
                     for _, _, layer, first, second, _ in segments(base_text[base_start:base_end])}
    start, end = net_record(text, arguments.net)
    record = text[start:end]
    # A segment with a via or a branch part-way along would leave that
    # branch behind, so only a segment joined at its ends is moved.
    junctions = points(record)
    shared = [item for item in segments(record)
              if (item[2], *sorted((item[3], item[4]))) in base_segments
              and not any(inside(point, item[3], item[4]) for point in junctions)]
    if not shared:
        sys.exit(f"eco_probe: {arguments.net} has no base segment joined at its ends only")
    line, prefix, layer, first, second, extension = max(
        shared, key=lambda item: abs(item[3][0] - item[4][0]) + abs(item[3][1] - item[4][1]))

    # Detour on the segment's own layer, turned inwards at the die edge
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    offset = int(round(arguments.detour * units / 10.0)) * 10
    axis = 1 if first[1] == second[1] else 0
    if first[axis] + offset > die[axis + 2]:
        offset = -offset
    shifted = [list(first), list(second)]
    for point in shifted:
        point[axis] += offset
    corners = [first, tuple(shifted[0]), tuple(shifted[1]), second]
    detour = prefix + layer + " " + " ".join(f"( {x} {y}{extension} )" for x, y in corners)

    edited = record.replace(line, detour, 1)
    with open(arguments.out_def, "w") as out_file:
        out_file.write(text[:start] + edited + text[end:])
    print(f"eco_probe: {arguments.net} {layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"
          f" replaced by a detour {abs(offset) / units:.2f} um aside")


if __name__ == "__main__":
    main()
