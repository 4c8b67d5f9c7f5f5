"""Antenna ratios on the final GDS, with the metal and the gates inside the banks.

The sign-off's antenna check and OpenROAD's check_antennas read a bank from its abstract, and the
kit's own antenna deck counts a net as protected by any diffusion on it, even one that only a higher
metal joins. This check runs a copy of the kit's antenna deck in which a diffusion of more than
0.16 um2 protects only the metal that joins it at each layer: a net's metal then counts against the
limit of 200 until a diode or a driver is joined to it. The copy is written at run time from the
kit's deck by three substitutions, each of which must match exactly once.

    antenna_gds.py GDS --work DIR [--top skara_ttcm] [--threads 4] [--timeout SECONDS]
    antenna_gds.py --probe --work DIR     the check on three small layouts of its own: an inverter
                                          whose input carries 100 um2 of Metal2 must fail; the same
                                          with a diode joined to that metal, and the inverter
                                          alone, must pass

The deck's result is kept in DIR with the SHA-1 of the GDS and of the deck, and used again while
both match. Every marker of every rule is a failure; a missing rule section, a deck that does not
run to its end or a time-out fails too.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "libs.tech/klayout/tech/drc/rule_decks"
SUBSTITUTIONS = [
    # the diode flag of each net is never set, so the limit without a diode (Ant.b, Ant.d) holds
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # at each layer, a net that a diffusion of more than 0.16 um2 joins counts nothing
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_KEYS = {f"Ant.{r}_Metal1": "m1_ratio" for r in "be"}
RATIO_KEYS.update({f"Ant.{r}_{m}": f"sum_m1_{k}" for r in "be" for m, k in
                   zip(METALS[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"])})
RATIO_KEYS.update({f"Ant.{r}_{v}": "sum_v1" + "".join(f"_{k}" for k in ["v2", "v3", "v4", "tv1", "tv2"][:i])
                   for r in "df" for i, v in enumerate(VIAS)})
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
         + [f"Ant.{r}_{v}" for r in "df" for v in VIAS])


def fail(message):
    print(f"FAIL antenna_gds {message}")
    sys.exit(1)


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_deck(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    text = open(source).read()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself
    old = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old) != 1:
        fail(f"the kit's antenna deck holds {text.count(old)} copies of {old!r}, not one")
    text = text.replace(old, f"script_dir = '{deck_dir}'")
    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


def run_deck(gds, top, work, threads, timeout):
    deck = write_deck(work)
    report = os.path.join(work, "antenna.lyrdb")
    stamp = os.path.join(work, "antenna.sha1")
    key = f"{sha1(gds)} {sha1(deck)} {top}\n"
    if os.path.isfile(report) and os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"antenna_gds: the deck's result for this GDS and deck is kept ({report})")
        return report
    for path in (report, stamp):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(work, "klayout.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={os.path.join(work, 'deck.log')}"]
    print("antenna_gds: " + " ".join(command))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} (see {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report (see {log})")
    with open(stamp, "w") as stream:
        stream.write(key)
    return report


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} cannot be read: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{report} lacks the rules {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")
    markers = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if rule not in categories:
            fail(f"{report} holds a marker of an unknown rule {rule!r}")
        markers.setdefault(rule, []).append((cell, values))
    return categories, markers


def check(gds, top, work, threads, timeout):
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    os.makedirs(work, exist_ok=True)
    report = run_deck(gds, top, work, threads, timeout)
    categories, markers = read_report(report, top)
    print(f"antenna_gds: {len(categories)} rules read from {report}, GDS {gds} (SHA-1 {sha1(gds)[:8]})")
    total = 0
    for rule in sorted(categories):
        found = markers.get(rule, [])
        total += len(found)
        if found:
            print(f"  {rule}: {len(found)} markers; {categories[rule]}")
            key = RATIO_KEYS.get(rule)
            for cell, values in found[:20]:
                shapes = [value for value in values if value.startswith(("polygon:", "box:"))]
                numbers = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", "; ".join(values)))
                ratio = f"ratio {float(numbers[key]):.1f}" if key in numbers else "ratio not given"
                print(f"    {ratio}, gate {shapes[0] if shapes else '(no shape)'} in {cell}")
            if len(found) > 20:
                print(f"    and {len(found) - 20} more")
    if total:
        print(f"FAIL antenna_gds {total} markers in {sum(1 for rule in markers if markers[rule])} rules")
        return 1
    print(f"PASS antenna_gds no marker in any of the {len(categories)} rules")
    return 0


def probe(work, threads, timeout):
    import klayout.db as db

    pdk = os.environ.get("PDK_ROOT")
    cells = os.path.join(pdk or "", "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    if not os.path.isfile(cells):
        fail(f"the kit's cell library {cells} is missing")
    os.makedirs(work, exist_ok=True)
    status = 0
    cases = (("bad", "inverter with 100 um2 of Metal2 on its input", True, False, 1),
             ("diode", "the same with an sg13g2_antennanp joined to that Metal2", True, True, 0),
             ("plain", "inverter alone", False, False, 0))
    for case, text, antenna, diode, expect in cases:
        layout = db.Layout()
        layout.read(cells)
        inverter = layout.cell("sg13g2_inv_1")
        top = layout.create_cell("probe")
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
        via = layout.layer(19, 0)
        metal2 = layout.layer(10, 0)
        if antenna:
            # Via1 on the inverter's input pin (Metal1 0.31..0.625 x 1.52..1.85) and 100 um2 of Metal2 on it
            top.shapes(via).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
            top.shapes(metal2).insert(db.DBox(0.32, 1.54, 0.62, 1.83))
            top.shapes(metal2).insert(db.DBox(0.32, 1.54, 1.32, 101.54))
        if diode:
            # the diode 3 um to the right, its pin (Metal1 0.38..0.98 x 2.08..2.68) joined by Via1 and Metal2
            top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(db.Point(3000, 0))))
            top.shapes(via).insert(db.DBox(3.5, 2.2, 3.69, 2.39))
            top.shapes(metal2).insert(db.DBox(0.32, 1.54, 3.75, 2.45))
        for name in [layout.cell(index).name for index in layout.each_top_cell()]:
            if name != "probe":
                layout.delete_cell(layout.cell(name).cell_index())
        gds = os.path.join(work, f"{case}.gds")
        layout.write(gds)
        print(f"antenna_gds probe {case}: {text}")
        result = check(gds, "probe", os.path.join(work, case), threads, timeout)
        outcome = "fails" if result else "passes"
        wanted = "fails" if expect else "passes"
        print(f"antenna_gds probe {case}: the check {outcome}, as it must" if result == expect
              else f"FAIL antenna_gds probe {case}: the check {outcome}, where it must {wanted[:-1]}")
        if result != expect:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="skara_ttcm")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--probe", action="store_true")
    arguments = parser.parse_args()
    if arguments.probe:
        sys.exit(probe(os.path.abspath(arguments.work), arguments.threads, arguments.timeout))
    if not arguments.gds:
        fail("no GDS given")
    sys.exit(check(os.path.abspath(arguments.gds), arguments.top, os.path.abspath(arguments.work),
                   arguments.threads, arguments.timeout))


if __name__ == "__main__":
    main()
