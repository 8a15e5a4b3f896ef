import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
SUPPLY_V = 1.2
EPSILON_0 = 8.854e-12

# Bypass rule of Dally and Poulton, Digital Systems Engineering, section 5.3.5
# (On-Chip Bypass Capacitors): the decap supplies a quarter cycle's charge at
# the peak current within 5% ripple.
RIPPLE = 0.05
CHARGE_SHARE = 0.25

# The kit's Liberty gives decap cells no capacitance, so each cell's is its
# gate area times the oxide capacitance 3.9 e0 / t_ox. The thicknesses are the
# targets of TGOXPW (NMOS) and TGOXNW (PMOS) in the SG13G2 Process
# Specification, Layer Thickness Values. Overlap capacitance is left out, which
# errs low by a few percent.
OXIDE_M = {"sg13_lv_nmos": 2.65e-9, "sg13_lv_pmos": 2.45e-9}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def spice_value(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    number = re.fullmatch(r"([-+0-9.eE]+)([fpnum]?)", text)
    if not number:
        raise ValueError(f"unreadable SPICE value {text}")
    return float(number.group(1)) * scale.get(number.group(2), 1.0)


def cell_capacitance(netlist, name):
    body = re.search(rf"^\.subckt {re.escape(name)} .*?^\.ends", netlist, re.M | re.S | re.I)
    if not body:
        raise ValueError(f"{name} is not in the kit's SPICE netlist")
    total = 0.0
    areas = {}
    for line in body.group(0).splitlines():
        fields = line.split()
        if not fields or not fields[0].upper().startswith(("X", "M")):
            continue
        drain, gate, source, bulk, model = fields[1:6]
        parameters = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
        if model not in OXIDE_M:
            raise ValueError(f"{name} holds a {model}, whose oxide is not known here")
        if gate in (drain, source):
            continue
        area = spice_value(parameters["w"]) * spice_value(parameters["l"]) * float(parameters.get("m", "1"))
        areas[model] = areas.get(model, 0.0) + area
        total += 3.9 * EPSILON_0 / OXIDE_M[model] * area
    if total <= 0.0:
        raise ValueError(f"{name} has no gate between its supplies")
    return total, areas


def power_mw(path):
    if not path.is_file():
        fail(f"power report {path} is missing")
    report = json.loads(path.read_text())
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{path} has no power_mw figure")
    status = report.get("checks", {}).get("power", {}).get("status", "not given")
    span = report.get("figures", {}).get("workload_ns", "not given")
    print(f"Power {value:.2f} mW from {path} ({report.get('name', 'unnamed')}, power check {status}, "
          f"workload_ns {span})")
    return value


def clock_period_s():
    limits = tomllib.loads((PROJECT / "signoff/solent_prd.limits.toml").read_text())
    for clock in limits["timing"]["clock"]:
        if clock["name"] == "clk" and "func" in clock.get("modes", ["func"]):
            return clock["period_ns"] * 1e-9
    raise ValueError("the locked limits give no period for clk")


parser = argparse.ArgumentParser()
parser.add_argument("workload", type=Path, help="report.json of the workload run")
parser.add_argument("bist", type=Path, help="report.json of the BIST run")
parser.add_argument("--db", type=Path)
arguments = parser.parse_args()
db_path = arguments.db
if db_path is None:
    db_path = Path(os.environ.get("CHECK_DB", Path(os.environ.get("FLOW_DIR", "build/flow")) / "final.odb"))

# POWER
# Each run's power is taken over its own window, the measured search or the
# three BIST passes, and the larger of the two sets the peak current.
workload = power_mw(arguments.workload)
bist = power_mw(arguments.bist)
peak_run, peak_power = max(("workload", workload), ("BIST", bist), key=lambda entry: entry[1])
peak_current = peak_power * 1e-3 / SUPPLY_V
period = clock_period_s()
needed = peak_current * period * CHARGE_SHARE / (RIPPLE * SUPPLY_V)

# PLACED DECAP
if not db_path.is_file():
    raise FileNotFoundError(f"{db_path} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, str(db_path))
block = db.getChip().getBlock()
counts = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if "decap" in name:
        counts[name] = counts.get(name, 0) + 1
print(f"Database {db_path}, {len(block.getInsts())} instances")

netlist = (Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice").read_text()
placed = 0.0
for name in sorted(counts):
    capacitance, areas = cell_capacitance(netlist, name)
    gates = ", ".join(f"{model} {area * 1e12:.2f} um2" for model, area in sorted(areas.items()))
    print(f"{name}: {counts[name]} cells, {capacitance * 1e15:.2f} fF each ({gates} of gate)")
    placed += counts[name] * capacitance

# BYPASS RULE
print(f"Peak current {peak_current * 1e3:.1f} mA at {SUPPLY_V} V from the {peak_run} run's {peak_power:.2f} mW, "
      f"clock period {period * 1e9:.2f} ns, ripple {RIPPLE * SUPPLY_V * 1e3:.0f} mV")
print(f"Needed C >= I t_ck / 4 / (0.05 VDD) = {needed * 1e12:.0f} pF, placed {placed * 1e12:.0f} pF")
summary = f"placed decap {placed * 1e12:.0f} pF against {needed * 1e12:.0f} pF needed"
if placed < needed:
    fail(summary)
print(f"PASS: {summary} ({placed / needed:.2f} times)")
