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
# Gates at 90% of that limit or more are reported apart (Near.b), because the
# deck's ratio can read up to 10% below one taken from the LEF's gate areas.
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


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = 0
    markers = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            sys.exit("antenna: marker of an unknown rule '%s' in %s" % (name, path))
        categories[name] += 1
        markers.append((name, [value.text for value in item.iter("value")]))
    return categories, markers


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

    categories, markers = read_report(report)
    wanted = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + metal for metal in METALS]
              + ["Near.b_" + metal for metal in METALS] + ["Ant.d_" + via for via in VIAS])
    missing = [name for name in wanted if name not in categories]
    if missing:
        sys.exit("antenna: the report has no rule %s, so the deck did not run through" % ", ".join(missing))

    print("antenna: %s (MD5 %s), report %s" % (arguments.gds, gds_md5, report))
    for name in sorted(categories):
        print("  %-22s %6d" % (name, categories[name]))
    faults = [marker for marker in markers if not marker[0].startswith("Near.")]
    for name, values in markers[:40]:
        print("  marker %-15s %s" % (name, " ".join(value or "" for value in values)))
    near = len(markers) - len(faults)
    if faults:
        print("antenna: FAIL, %d markers over the limits, %d gates at 90%% of Ant.b or more" % (len(faults), near))
        return 1
    print("antenna: PASS, %d rules without a marker, %d gates at 90%% of Ant.b or more" % (
        len([name for name in categories if not name.startswith("Near.")]), near))
    return 0


if __name__ == "__main__":
    sys.exit(main())
