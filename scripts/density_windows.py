"""Density figures per layer from the kit's density deck, on the whole GDS.

The kit's deck (density.drc) prints each layer's global density, but of the
800 x 800 um windows (stepped by 400 um) it reports only those that break a
limit. To get every window's figure from the deck itself, this script runs
the deck unchanged with a rule-value file that is the kit's own with the
two window minimums (AFil.g2 for Activ, MFil.h for Metal1 to Metal5) raised
to 100%, so that the deck reports every window with its coverage ratio. The
verdict is then taken against the kit's real limits, read from the kit's
rule-value file:

- global density of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 and 2
  within the bracket that the deck prints beside it;
- every window of Activ (AFil.g2, g3) and of Metal1 to Metal5 (MFil.h, k)
  within its minimum and maximum.

It writes DIR/density.rpt and exits 1 on a figure out of its limits, and
on anything that it cannot read (a missing layer line, no window for a
layer, a deck that fails), so that nothing unread passes.

    python3 scripts/density_windows.py --gds final.gds --out DIR [--threads N]
"""
import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_TECH = "ihp-sg13g2/libs.tech"
DECK = "klayout/tech/drc/rule_decks/density.drc"
RULES = "klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
RULES_DEFAULT = "klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
GLOBAL_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                 "TopMetal1", "TopMetal2"]
# window rule of the deck: (category, layer, minimum key, maximum key)
WINDOW_RULES = [("AFil.g2", "Activ", "AFil_g2", "AFil_g3")] + [
    (f"M{n}Fil.h", f"Metal{n}", "MFil_h", "MFil_k") for n in range(1, 6)]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="solent_prd")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    tech = os.path.join(pdk_root, KIT_TECH)
    deck, rules_path, default_path = (os.path.join(tech, p) for p in (DECK, RULES, RULES_DEFAULT))
    for path in (args.gds, deck, rules_path, default_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    # KLayout takes a relative report path against the input's folder, with
    # links resolved, so every path that the deck gets is made absolute.
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    with open(rules_path) as file:
        kit_rules = json.load(file)
    with open(default_path) as file:
        limits = json.load(file)["drc_rules"]
    limits.update(kit_rules["drc_rules"])
    every_window = json.loads(json.dumps(kit_rules))
    for _, _, minimum, _ in WINDOW_RULES:
        every_window["drc_rules"][minimum] = 1.0
    every_window_path = os.path.join(args.out, "every_window_rules.json")
    with open(every_window_path, "w") as file:
        json.dump(every_window, file, indent=1)

    report = os.path.join(args.out, "density.lyrdb")
    log = os.path.join(args.out, "density.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"report={report}",
               "-rd", f"topcell={args.top}", "-rd", f"top_cell={args.top}",
               "-rd", f"thr={args.threads}", "-rd", f"threads={args.threads}",
               "-rd", "run_mode=deep", "-rd", "log=/dev/null",
               "-rd", f"drc_json={every_window_path}", "-rd", f"drc_json_default={default_path}"]
    with open(log, "w") as file:
        status = subprocess.call(command, stdout=file, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the kit's density deck ended with status {status} (see {log})")
    with open(log) as file:
        text = file.read()
    # KLayout can end with status 0 after an error in its clean-up (such as
    # a report that it could not write), so its log and report are read too.
    error = re.search(r"^ERROR: .*$", text, re.MULTILINE)
    if error:
        fail(f"the kit's density deck reported {error.group(0)} (see {log})")
    if not os.path.isfile(report):
        fail(f"the kit's density deck wrote no report {report} (see {log})")

    rows = []
    failures = []
    # Global density, as the deck prints it: "Metal2     Density % = 37.26%  [Min = 35.00%,  Max = 60.00%]"
    for layer in GLOBAL_LAYERS:
        found = re.search(rf"\b{layer}\s+Density % = ([0-9.]+)%\s+\[([^\]]*)\]", text)
        if not found:
            fail(f"the deck's log gives no global density for {layer}")
        value = float(found.group(1))
        low = re.search(r"Min = ([0-9.]+)%", found.group(2))
        high = re.search(r"Max = ([0-9.]+)%", found.group(2))
        low = float(low.group(1)) if low else None
        high = float(high.group(1)) if high else None
        good = (low is None or value >= low) and (high is None or value <= high)
        if not good:
            failures.append(f"{layer} global density {value:.2f}% outside "
                            f"{low if low is not None else '-'} to {high if high is not None else '-'}%")
        rows.append((layer, value, low, high))

    # Windows, from the report database: one item per window with its ratio.
    tree = ET.parse(report)
    windows = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        ratio = box = None
        for value in values:
            found = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value)
            if found:
                ratio = float(found.group(1))
            found = re.search(r"window_bbox_um\s*:\s*(\([^)]*\)\s*-\s*\([^)]*\))", value)
            if found:
                box = found.group(1)
        if category in {rule for rule, _, _, _ in WINDOW_RULES}:
            if ratio is None or box is None:
                fail(f"a window of {category} has no ratio or box in {report}")
            windows.setdefault(category, []).append((ratio, box))

    window_rows = []
    for rule, layer, minimum, maximum in WINDOW_RULES:
        found = windows.get(rule)
        if not found:
            fail(f"the deck reported no window of {layer} ({rule})")
        low, high = 100.0 * float(limits[minimum]), 100.0 * float(limits[maximum])
        lowest, highest = min(found), max(found)
        if lowest[0] < low:
            failures.append(f"{layer} window {lowest[1]} at {lowest[0]:.2f}%, under {low:.0f}%")
        if highest[0] > high:
            failures.append(f"{layer} window {highest[1]} at {highest[0]:.2f}%, over {high:.0f}%")
        window_rows.append((layer, len(found), lowest, highest, low, high))

    lines = [f"Density of {args.gds}, from the kit's deck {deck}",
             "(every window reported by raising the window minimums to 100%; limits are the kit's)",
             "",
             f"{'layer':<10} {'global':>8}  {'kit limits':<14}",
             ]
    for layer, value, low, high in rows:
        bracket = f"{low if low is not None else '-'} to {high if high is not None else '-'}%"
        lines.append(f"{layer:<10} {value:>7.2f}%  {bracket:<14}")
    lines += ["", f"{'layer':<10} {'windows':>7}  {'lowest':>8}  {'highest':>8}  {'kit limits':<12}  lowest window (um)"]
    for layer, count, lowest, highest, low, high in window_rows:
        lines.append(f"{layer:<10} {count:>7}  {lowest[0]:>7.2f}%  {highest[0]:>7.2f}%  "
                     f"{low:.0f} to {high:.0f}%    {lowest[1]}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if not failures:
        lines.append(f"PASS: global density of {len(rows)} layers and {sum(r[1] for r in window_rows)} "
                     f"windows of {len(window_rows)} layers within the kit's limits")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "density.rpt"), "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
