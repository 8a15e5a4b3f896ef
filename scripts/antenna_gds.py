"""Antenna ratios of the streamed GDS, with the macros' own metal and gates.

The kit's antenna deck (antenna.drc) flags a gate's net as protected when a
diode of more than 0.16 um2 lies anywhere on the whole net, so a net whose
diode only a higher metal joins passes, though the lower metals were etched
while the gate had no diode. OpenROAD's check_antennas sees the SRAMs only as
abstracts, with no metal or gate inside. This script runs a stricter form of
the kit's deck on the whole GDS, macros included, made at run time from the
kit's own deck by three edits:

- the net-wide diode flag is set to 0, so every gate is judged against the
  ratio without a diode (Ant.b, Ant.d);
- each layer's ratio is taken as 0 where a diode of more than 0.16 um2 is
  joined to the gate by that layer and the layers below it, and counts in
  full where it is not.

So a diode counts only from the metal that joins it. The deck's cumulative
ratio of a gate on a metal (Ant.b) is the sum of the per-layer ratios from
Metal1 up to that metal, and on a via layer (Ant.d) from Via1 up.

Verdict: a gate fails where its cumulative metal ratio is over
--allow (220, against the kit's Ant.b limit of 200; a figure between the two
is listed as standing), or where any other category of the deck reports an
item (via ratio, poly, contact, diode size). Each edit of the deck must
apply exactly as often as expected, the deck must end with status 0, and
every item must carry its per-layer ratios; anything else is a FAIL, so that
nothing unread passes.

It writes DIR/antenna.rpt and DIR/antenna_gates.txt (the gates over the
limit, with their polygons in um)
and exits 1 on a fail.

    python3 scripts/antenna_gds.py --gds final.gds --out DIR [--threads N]
"""
import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"),
        ("TopVia2", "tv2")]
# (pattern, replacement, times it must apply)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, decks_dir, path):
    with open(kit_deck) as file:
        text = file.read()
    for pattern, replacement, times in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{decks_dir}'"
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.MULTILINE)
        if count != times:
            fail(f"the kit's antenna deck changed: '{pattern}' matched {count} times, not {times}")
    with open(path, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="solent_prd")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--allow", type=float, default=220.0)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    decks_dir = os.path.join(pdk_root, KIT_DECKS)
    kit_deck = os.path.join(decks_dir, "antenna.drc")
    rules_path = os.path.join(pdk_root, RULES)
    for path in (args.gds, kit_deck, rules_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    # KLayout takes a relative report path against the input's folder.
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    with open(rules_path) as file:
        rules = json.load(file)["drc_rules"]
    metal_limit, via_limit = float(rules["Ant_b"]), float(rules["Ant_d"])

    deck = os.path.join(args.out, "antenna_strict.drc")
    strict_deck(kit_deck, decks_dir, deck)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"report={report}",
               "-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    with open(log, "w") as file:
        status = subprocess.call(command, stdout=file, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the strict antenna deck ended with status {status} (see {log})")
    with open(log) as file:
        text = file.read()
    error = re.search(r"^.*\bERROR\b.*$", text, re.MULTILINE)
    if error:
        fail(f"the strict antenna deck reported {error.group(0)} (see {log})")
    if "Executing rule Ant.i" not in text:
        fail(f"the strict antenna deck did not reach its last rule (see {log})")
    if not os.path.isfile(report):
        fail(f"the strict antenna deck wrote no report {report} (see {log})")

    # Items: one per gate polygon and category, with the per-layer ratios.
    gates = {}
    others = []
    for item in ET.parse(report).getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        ratios = {}
        polygon = None
        for value in item.iter("value"):
            body = value.text or ""
            found = re.match(r"\[#(\w+)_ratio\] float: ([-0-9.eE+]+)$", body)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif body.startswith(("polygon:", "box:")):
                polygon = body.split(":", 1)[1].strip()
        found = re.match(r"Ant\.b_(\w+)$", category)
        if found:
            names = [name for name, _ in METALS]
            if found.group(1) not in names:
                fail(f"unknown metal in category {category}")
            upto = METALS[:names.index(found.group(1)) + 1]
            if polygon is None or any(key not in ratios for _, key in upto):
                fail(f"an item of {category} carries no polygon or per-layer ratio in {report}")
            ratio = sum(ratios[key] for _, key in upto)
            gate = gates.setdefault((cell, polygon), {"worst": 0.0, "layer": None, "first": None,
                                                       "ratios": ratios})
            if gate["first"] is None or names.index(found.group(1)) < names.index(gate["first"][0]):
                gate["first"] = (found.group(1), ratio)
            if ratio > gate["worst"]:
                gate["worst"], gate["layer"] = ratio, found.group(1)
        else:
            others.append((category, cell, polygon))

    over = sorted(((g["worst"], g["layer"], g["first"], cell, polygon)
                   for (cell, polygon), g in gates.items() if g["worst"] > args.allow), reverse=True)
    standing = sorted(((g["worst"], g["layer"], g["first"], cell, polygon)
                       for (cell, polygon), g in gates.items() if g["worst"] <= args.allow), reverse=True)
    lines = [f"Antenna ratios of {args.gds} (top {args.top}), from the kit's antenna deck made strict:",
             "a diode counts only from the metal that joins it; macros' own metal and gates included.",
             f"Kit limits: cumulative metal {metal_limit:g} (Ant.b), cumulative via {via_limit:g} (Ant.d);",
             f"a gate's cumulative metal ratio up to {args.allow:g} stands and is listed.", "",
             f"gates over {metal_limit:g} on a metal: {len(gates)}; over {args.allow:g}: {len(over)}; "
             f"items of other categories: {len(others)}", ""]
    for title, rows in (("over the allowance", over), ("standing (over the limit, within the allowance)", standing)):
        if rows:
            lines.append(f"gates {title}: worst ratio, its metal, first metal over the limit, cell, gate polygon (um)")
            for worst, layer, first, cell, polygon in rows:
                lines.append(f"  {worst:8.1f} {layer:<9} {first[0]}:{first[1]:.1f}  {cell}  {polygon}")
            lines.append("")
    if others:
        lines.append("items of other categories: category, cell, polygon (um)")
        for category, cell, polygon in others:
            lines.append(f"  {category}  {cell}  {polygon}")
        lines.append("")
    with open(os.path.join(args.out, "antenna_gates.txt"), "w") as file:
        for worst, layer, first, cell, polygon in over + standing:
            file.write(f"{worst:.1f} {layer} {cell} {polygon}\n")
    failures = []
    if over:
        worst = over[0]
        failures.append(f"{len(over)} gates over the antenna ratio {args.allow:g}, worst {worst[0]:.1f} on "
                        f"{worst[1]} at {worst[4]} in {worst[3]}")
    if others:
        failures.append(f"{len(others)} items of other antenna categories, first {others[0][0]} at "
                        f"{others[0][2]} in {others[0][1]}")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if not failures:
        lines.append(f"PASS: no gate over the cumulative metal ratio {args.allow:g}, "
                     f"{len(standing)} between {metal_limit:g} and {args.allow:g}, no other antenna item")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "antenna.rpt"), "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
