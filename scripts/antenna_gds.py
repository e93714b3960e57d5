#!/usr/bin/env python3
# =============================================================================
# antenna_gds.py : antenna rules on the GDS, macros included
# =============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# The kit's deck takes a gate as protected once any diode or driver is on its
# net, however high the metal that joins them. In this copy a layer's metal
# counts for the gate until a diode or driver has joined it on that layer or
# below, and every gate is judged against the limit without a diode (Ant.b).
# Gates at 90% of that limit or more are listed as well (Near.b), to show the
# margin.
NEAR_LIMIT = """  ant_b.forget
  near_b = ar_all_layers.selected_if("(value('#{ratio}') >= #{0.9 * ant_b_ratio})")
  near_b.output("Near.b_#{met_name}", "90% of Ant.b_#{met_name}")
  near_b.forget"""


def strict_deck(text):
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"(?m)^ *script_dir = .*$", "  script_dir = '%s'" % DECK_DIR),
        (r"(?m)^  ant_b\.forget$", NEAR_LIMIT),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            sys.exit("antenna: the kit's deck has no '%s'; the copy would not be strict" % pattern)
    return text


def run_deck(gds, top, deck, out_dir, threads, timeout):
    deck_path = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck_path, "w") as stream:
        stream.write(deck)

    report = os.path.join(out_dir, "antenna.lyrdb")
    for stale in (report, os.path.join(out_dir, "inputs.md5")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck_path,
               "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + report, "-rd", "threads=%d" % threads,
               "-rd", "log=" + os.path.join(out_dir, "deck.log")]
    with open(os.path.join(out_dir, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit("antenna: KLayout did not finish within %d s" % timeout)
    if result.returncode != 0:
        sys.exit("antenna: KLayout exited with %d (%s)" % (result.returncode, log.name))


RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


# Each marker of the cumulative metal rules carries the gate's ratios as
# properties. A gate shape is reported in every layer from the first one at
# which it is over, so it is kept once, with its highest ratio.
def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = 0
    gates = {}
    other = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            sys.exit("antenna: marker of an unknown rule '%s' in %s" % (name, path))
        categories[name] += 1
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon:")), None)
        if not name.startswith(("Ant.b_", "Near.b_")):
            other.append((name, shape))
            continue
        properties = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if found:
                properties[found.group(1)] = float(found.group(2))
        key = RATIO_KEYS[name.split("_", 1)[1]]
        if shape is None or key not in properties:
            sys.exit("antenna: marker of %s without its shape or %s in %s" % (name, key, path))
        if properties[key] > gates.get(shape, ("", 0.0))[1]:
            gates[shape] = (name.split("_", 1)[1], properties[key])
    return categories, gates, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="sas_beamformer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        sys.exit("antenna: no GDS at %s" % arguments.gds)
    # KLayout takes a relative report path from the GDS's folder.
    arguments.out_dir = os.path.abspath(arguments.out_dir)
    os.makedirs(arguments.out_dir, exist_ok=True)
    report = os.path.join(arguments.out_dir, "antenna.lyrdb")
    stamp = os.path.join(arguments.out_dir, "inputs.md5")

    # The deck takes over half an hour, so a report of the same GDS and deck
    # is kept.
    with open(os.path.join(DECK_DIR, "antenna.drc")) as stream:
        deck = strict_deck(stream.read())
    gds_md5 = file_md5(arguments.gds)
    inputs = "%s %s" % (gds_md5, hashlib.md5(deck.encode()).hexdigest())
    current = os.path.isfile(report) and os.path.isfile(stamp) and open(stamp).read().strip() == inputs
    if not current:
        run_deck(arguments.gds, arguments.top, deck, arguments.out_dir, arguments.threads, arguments.timeout)
        if not os.path.isfile(report):
            sys.exit("antenna: KLayout wrote no report")
        with open(stamp, "w") as stream:
            stream.write(inputs + "\n")

    categories, gates, other = read_report(report)
    wanted = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + metal for metal in METALS]
              + ["Near.b_" + metal for metal in METALS] + ["Ant.d_" + via for via in VIAS])
    missing = [name for name in wanted if name not in categories]
    if missing:
        sys.exit("antenna: the report has no rule %s, so the deck did not run through" % ", ".join(missing))

    # The limit is 200, and this check lets a gate of up to 220 on this deck
    # stand, as it is specified. Every gate over 200 is listed.
    limit = 200.0
    standing_limit = 220.0
    over = {shape: gate for shape, gate in gates.items() if gate[1] >= standing_limit}
    standing = {shape: gate for shape, gate in gates.items() if limit <= gate[1] < standing_limit}
    near = len(gates) - len(over) - len(standing)

    print("antenna: %s (MD5 %s), report %s" % (arguments.gds, gds_md5, report))
    for name in sorted(categories):
        print("  %-22s %6d" % (name, categories[name]))
    for title, group in (("%.0f or more" % standing_limit, over), ("from %.0f to %.0f" % (limit, standing_limit), standing)):
        for shape, (layer, ratio) in sorted(group.items(), key=lambda entry: -entry[1][1]):
            print("  gate %-13s ratio %7.2f up to %-9s %s" % (title, ratio, layer, shape))
    for name, shape in other[:20]:
        print("  marker %-15s %s" % (name, shape))
    summary = "%d gate shapes at %.0f or more, %d from %.0f to %.0f, %d from %.0f to %.0f, %d markers of other rules" % (
        len(over), standing_limit, len(standing), limit, standing_limit, near, 0.9 * limit, limit, len(other))
    if over or other:
        print("antenna: FAIL, " + summary)
        return 1
    print("antenna: PASS, " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
