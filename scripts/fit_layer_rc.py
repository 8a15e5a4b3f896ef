#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path
from textwrap import wrap

import numpy

PROJECT = Path(__file__).resolve().parent.parent
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# A layer or via with less than this share of the fitted wire or vias is not
# fitted, because its column is then mostly noise.
MIN_SHARE = 1e-3


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# TECH LEF VIAS
def read_lef_vias(path):
    layer_type = {}
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = words[1]
        elif layer is not None and keyword == "TYPE":
            layer_type[layer] = words[1].rstrip(";").upper()
        elif layer is not None and keyword == "END" and words[1:] == [layer]:
            layer = None
        elif keyword == "VIA" and layer is None and via is None and len(words) >= 2:
            via = {"name": words[1], "layers": [], "cuts": 0}
        elif via is not None and keyword == "LAYER":
            via["layers"].append(words[1].rstrip(";"))
        elif via is not None and keyword in ("RECT", "POLYGON"):
            if layer_type.get(via["layers"][-1]) == "CUT":
                via["cuts"] += 1
        elif via is not None and keyword == "END" and words[1:] == [via["name"]]:
            vias[via["name"]] = via_entry(via["name"], via["layers"], via["cuts"], layer_type)
            via = None
    if not vias:
        raise InputError(f"{path}: no VIA definitions found")
    return vias, layer_type


def via_entry(name, layers, cuts, layer_type):
    cut = [layer for layer in dict.fromkeys(layers) if layer_type.get(layer) == "CUT"]
    metal = [layer for layer in dict.fromkeys(layers) if layer_type.get(layer) == "ROUTING"]
    if len(cut) != 1 or len(metal) != 2 or cuts < 1:
        raise InputError(f"via {name}: cannot tell its cut layer (layers {layers}, {cuts} cuts)")
    return {"cut": cut[0], "cuts": cuts, "bottom": metal[0], "top": metal[1]}


# ROUTED DEF
def def_statements(path, section):
    inside = False
    text = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped == f"END {section}":
            if text and " ".join(text).strip():
                raise InputError(f"{path}: {section} ends inside a statement")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    if inside:
        raise InputError(f"{path}: {section} section has no END (file truncated?)")


def read_def_vias(path, lef_vias, layer_type):
    vias = dict(lef_vias)
    for statement in def_statements(path, "VIAS"):
        words = statement.split()
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                rows, columns = int(words[index + 1]), int(words[index + 2])
            vias[name] = via_entry(name, layers, rows * columns, layer_type)
        else:
            layers = [words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")]
            cuts = sum(1 for layer in layers if layer_type.get(layer) == "CUT")
            vias[name] = via_entry(name, layers, cuts, layer_type)
    return vias


def read_def_nets(path, vias):
    nets = {}
    units = None
    for line in open(path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
            break
        if line.startswith("COMPONENTS"):
            break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")

    for statement in def_statements(path, "NETS"):
        net = parse_def_net(statement, vias, units)
        nets[net["name"]] = net
    if not nets:
        raise InputError(f"{path}: no NETS section or no nets in it")
    return nets


def parse_def_net(statement, vias, units):
    words = statement.replace(";", " ").split()
    if words[0] != "-":
        raise InputError(f"net statement does not start with '-': {statement[:80]}")
    net = {"name": unescape(words[1]), "use": "SIGNAL", "length": {}, "vias": {}, "cuts": {}, "pins": 0, "routed": False}
    position = 2
    count = len(words)
    while position < count and words[position] == "(":
        end = words.index(")", position)
        net["pins"] += 1
        position = end + 1

    while position < count:
        if words[position] != "+":
            raise InputError(f"net {net['name']}: unexpected '{words[position]}'")
        keyword = words[position + 1]
        position += 2
        if keyword == "USE":
            net["use"] = words[position]
            position += 1
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = parse_route(words, position, net, vias, units)
            net["routed"] = True
        else:
            while position < count and words[position] != "+":
                position += 1
    return net


def parse_route(words, position, net, vias, units):
    count = len(words)
    while position < count and words[position] != "+":
        layer = words[position]
        if layer not in ROUTING_LAYERS:
            raise InputError(f"net {net['name']}: unknown routing layer '{layer}'")
        position += 1
        last = None
        while position < count and words[position] not in ("NEW", "+"):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    raise InputError(f"net {net['name']}: bad point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    length = (abs(x - last[0]) + abs(y - last[1])) / units
                    net["length"][layer] = net["length"].get(layer, 0.0) + length
                last = (x, y)
                position = end + 1
            elif word == "RECT":
                # Pin-access patches carry no length, so they are left out.
                position = words.index(")", position) + 1
            elif word == "VIRTUAL":
                position = words.index(")", position) + 1
                last = None
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif word == "TAPER":
                position += 1
            elif word in vias:
                via = vias[word]
                if layer not in (via["bottom"], via["top"]):
                    raise InputError(f"net {net['name']}: via {word} placed on {layer}")
                net["vias"][via["cut"]] = net["vias"].get(via["cut"], 0) + 1
                net["cuts"][via["cut"]] = net["cuts"].get(via["cut"], 0.0) + 1.0 / via["cuts"]
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
                position += 1
            else:
                raise InputError(f"net {net['name']}: unknown route element '{word}'")
        if position < count and words[position] == "NEW":
            position += 1
    return position


# SPEF
def spef_scale(words, kind):
    units = {"C_UNIT": {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6},
             "R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}
    if len(words) != 3 or words[2].upper() not in units[kind]:
        raise InputError(f"unreadable *{kind} line: {' '.join(words)}")
    return float(words[1]) * units[kind][words[2].upper()]


def spef_number(text, line_number):
    # Triplets min:typ:max take the typical value.
    parts = text.split(":")
    try:
        return float(parts[1] if len(parts) == 3 else parts[0])
    except ValueError:
        raise InputError(f"line {line_number}: unreadable value '{text}'") from None


def read_spef(path):
    header = {}
    names = {}
    nets = {}
    net = None
    section = None
    line_number = 0
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if net is None:
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise InputError(f"{path}:{line_number}: bad *D_NET line")
                    name = names.get(words[1], words[1])
                    net = {"name": unescape(name), "total": spef_number(words[2], line_number),
                           "cap": 0.0, "res": 0.0, "resistors": 0}
                    section = None
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    header[keyword[1:]] = spef_scale(words, keyword[1:])
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*R_NET" or keyword == "*D_PNET" or keyword == "*R_PNET":
                    raise InputError(f"{path}:{line_number}: {keyword} is not supported")
                elif section == "names" and keyword.startswith("*") and len(words) == 2:
                    names[keyword] = words[1]
                elif keyword.startswith("*"):
                    section = None
                continue

            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                nets[net["name"]] = net
                net = None
            elif keyword == "*D_NET":
                raise InputError(f"{path}:{line_number}: *D_NET {net['name']} has no *END")
            elif section == "*CAP" and len(words) in (3, 4):
                net["cap"] += spef_number(words[-1], line_number)
            elif section == "*RES" and len(words) == 4:
                net["res"] += spef_number(words[3], line_number)
                net["resistors"] += 1
            elif section == "*CONN" and keyword in ("*I", "*P"):
                pass
            elif section == "*CONN" and keyword in ("*C", "*L", "*S", "*D", "*N"):
                pass
            else:
                raise InputError(f"{path}:{line_number}: unparsed line in net {net['name']}: {line.strip()}")
    if net is not None:
        raise InputError(f"{path}: ends inside *D_NET {net['name']} after line {line_number} (file truncated?)")
    for kind in ("C_UNIT", "R_UNIT"):
        if kind not in header:
            raise InputError(f"{path}: no *{kind} in the header")
    if not nets:
        raise InputError(f"{path}: no *D_NET found")
    return header, nets


# NNLS
def nnls(matrix, target):
    """Lawson-Hanson on the normal equations, columns scaled to unit norm."""
    norms = numpy.linalg.norm(matrix, axis=0)
    scaled = matrix / norms
    gram = scaled.T @ scaled
    projection = scaled.T @ target
    size = gram.shape[0]
    tolerance = 1e-10 * max(1.0, numpy.abs(projection).max())
    solution = numpy.zeros(size)
    active = numpy.zeros(size, dtype=bool)
    gradient = projection - gram @ solution
    for _ in range(10 * size):
        free = ~active & (gradient > tolerance)
        if not free.any():
            break
        active[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(size)
            trial[active] = numpy.linalg.solve(gram[numpy.ix_(active, active)], projection[active])
            if (trial[active] > 0).all():
                solution = trial
                break
            shrink = active & (trial <= 0)
            step = numpy.min(solution[shrink] / (solution[shrink] - trial[shrink]))
            solution = solution + step * (trial - solution)
            active &= solution > tolerance
            solution[~active] = 0.0
        gradient = projection - gram @ solution
    return solution / norms


def fit(matrix, target, columns, groups):
    used = [i for group in groups for i in group if matrix[:, i].sum() > MIN_SHARE * matrix[:, group].sum()]
    values = numpy.zeros(matrix.shape[1])
    values[used] = nnls(matrix[:, used], target)
    model = matrix @ values
    residual = target - model
    r_squared = 1.0 - (residual @ residual) / ((target - target.mean()) @ (target - target.mean()))
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-30)
    result = {columns[i]: (values[i] if i in used else None) for i in range(len(columns))}
    quality = {"nets": len(target), "r_squared": r_squared,
               "median": numpy.median(relative), "p90": numpy.percentile(relative, 90),
               "total": model.sum() / target.sum() - 1.0}
    return result, quality


# PLATFORM VALUES
def read_set_rc(path):
    layers = {}
    wire = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc":
            name = options.get("-layer") or options.get("-via")
            layers[name] = {"res": float(options["-resistance"]) if "-resistance" in options else None,
                            "cap": float(options["-capacitance"]) if "-capacitance" in options else None}
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in words else "signal"
            wire[kind] = {"res": float(words[words.index("-resistance") + 1]),
                          "cap": float(words[words.index("-capacitance") + 1])}
    return layers, wire


def format_value(value, scale=1.0, digits=4):
    return "-" if value is None else f"{value * scale:.{digits}g}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |",
             "|" + "|".join("-" * (width + 2) for width in widths) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to an extraction of a routed design.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="extraction per corner; CORNER is the flow's corner name or any label")
    parser.add_argument("--corners", default="slow,fast", help="corners written to the Tcl file")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", "sg13g2_tech.lef"))
    parser.add_argument("--platform-rc", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "setRC.tcl"))
    parser.add_argument("--output", default=str(PROJECT / "flow" / "layer_rc.tcl"))
    parser.add_argument("--label", default="", help="run name put ahead of the file names in the Tcl header")
    arguments = parser.parse_args()
    if arguments.label:
        arguments.label += "'s "

    spef_files = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"--spef wants CORNER=FILE, got '{item}'")
        spef_files[corner] = path
    written = arguments.corners.split(",")
    for corner in written:
        if corner not in spef_files:
            fail(f"corner {corner} is to be written but has no --spef")

    try:
        lef_vias, layer_type = read_lef_vias(arguments.lef)
        vias = read_def_vias(arguments.def_file, lef_vias, layer_type)
        def_nets = read_def_nets(arguments.def_file, vias)
        platform_layers, platform_wire = read_set_rc(arguments.platform_rc)
        cut_resistance = read_cut_resistance(arguments.lef, layer_type)
        spefs = {corner: read_spef(path) for corner, path in spef_files.items()}
    except (InputError, OSError) as error:
        fail(str(error))

    # NET SELECTION
    routed = {name: net for name, net in def_nets.items()
              if net["use"] in ("SIGNAL", "CLOCK") and net["routed"] and sum(net["length"].values()) > 0}
    if not routed:
        fail(f"{arguments.def_file}: no routed signal or clock nets")
    skipped_use = sum(1 for net in def_nets.values() if net["use"] not in ("SIGNAL", "CLOCK"))
    unrouted = sum(1 for net in def_nets.values() if net["use"] in ("SIGNAL", "CLOCK") and not net["routed"])

    first = written[0]
    header, extracted = spefs[first]
    # The flow renames nets that share a name with an instance before it
    # extracts, so a DEF written ahead of that is matched on the new name.
    names = {}
    for name in routed:
        if name in extracted:
            names[name] = name
        elif name + "_net" in extracted:
            names[name] = name + "_net"
    missing = sorted(set(routed) - set(names))
    if missing:
        fail(f"{len(missing)} of {len(routed)} routed nets are not in {spef_files[first]} "
             f"(first: {', '.join(missing[:5])})")
    selected = [name for name in routed if name in names and all(names[name] in nets for _, nets in spefs.values())]
    if len(selected) < len(names):
        fail(f"{len(names) - len(selected)} nets are missing from some of the SPEF files")

    print(f"DEF {arguments.def_file}: {len(def_nets)} nets, {len(routed)} routed signal and clock nets, "
         f"{skipped_use} power, ground or tie nets left out, {unrouted} unrouted")

    # UNITS AND CORNER SCALING
    rows = []
    scaled_only = {}
    reference_cap = numpy.array([extracted[names[name]]["total"] for name in selected])
    reference_res = numpy.array([extracted[names[name]]["res"] for name in selected])
    for corner, (corner_header, nets) in spefs.items():
        raw_cap = numpy.array([nets[names[name]]["total"] for name in selected])
        raw_res = numpy.array([nets[names[name]]["res"] for name in selected])
        cap_sum = numpy.array([nets[names[name]]["cap"] for name in selected])
        mismatch = numpy.sum(numpy.abs(cap_sum - raw_cap) > 1e-3 * numpy.maximum(raw_cap, 1e-6))
        same = numpy.array_equal(raw_cap, reference_cap) and numpy.array_equal(raw_res, reference_res)
        scaled_only[corner] = same and corner_header["R_UNIT"] == header["R_UNIT"]
        cap_ratio = numpy.median(raw_cap * corner_header["C_UNIT"] / (reference_cap * header["C_UNIT"]))
        res_ratio = numpy.median(raw_res * corner_header["R_UNIT"] / (reference_res * header["R_UNIT"]))
        rows.append([corner, f"{corner_header['C_UNIT']:g} PF", f"{corner_header['R_UNIT']:g} OHM",
                     "yes" if same else "no", f"{cap_ratio:.4f}", f"{res_ratio:.4f}", str(mismatch)])
    print()
    print(f"SPEF units and scaling against {first} (raw values equal means the corners differ only by the unit scale)")
    print()
    print(table(["Corner", "C_UNIT", "R_UNIT", "Raw values equal", "C ratio", "R ratio", "D_NET total != sum of CAP"], rows))

    # DESIGN MATRICES
    def matrices(net_names, corner):
        corner_header, nets = spefs[corner]
        lengths = numpy.array([[def_nets[name]["length"].get(layer, 0.0) for layer in ROUTING_LAYERS] for name in net_names])
        cuts = numpy.array([[def_nets[name]["cuts"].get(cut, 0.0) for cut in CUT_LAYERS] for name in net_names])
        cap = numpy.array([nets[names[name]]["total"] for name in net_names]) * corner_header["C_UNIT"] * 1e3
        res = numpy.array([nets[names[name]]["res"] for name in net_names]) * corner_header["R_UNIT"]
        return lengths, cuts, cap, res

    groups = {"signal": [name for name in selected if def_nets[name]["use"] == "SIGNAL"],
              "clock": [name for name in selected if def_nets[name]["use"] == "CLOCK"]}
    lengths = {kind: matrices(members, first)[0].sum(axis=0) for kind, members in groups.items()}
    via_totals = {kind: numpy.array([[def_nets[name]["vias"].get(cut, 0) for cut in CUT_LAYERS]
                                     for name in members]).sum(axis=0) for kind, members in groups.items()}
    print()
    print("Routed wire per layer (mm) and vias per cut layer")
    print()
    rows = [[layer] + [f"{lengths[kind][i] / 1e3:.1f}" for kind in groups] for i, layer in enumerate(ROUTING_LAYERS)]
    rows += [[cut] + [str(int(via_totals[kind][i])) for kind in groups] for i, cut in enumerate(CUT_LAYERS)]
    print(table(["Layer", f"Signal ({len(groups['signal'])} nets)", f"Clock ({len(groups['clock'])} nets)"], rows))

    # FITS
    fits = {}
    quality_rows = []
    for corner in spefs:
        for kind, members in groups.items():
            if len(members) < 2 * len(ROUTING_LAYERS):
                fail(f"only {len(members)} {kind} nets to fit")
            wire, cuts, cap, res = matrices(members, corner)
            wire_columns = list(range(len(ROUTING_LAYERS)))
            cut_columns = list(range(len(ROUTING_LAYERS), len(ROUTING_LAYERS) + len(CUT_LAYERS)))
            cap_fit, cap_quality = fit(wire, cap, ROUTING_LAYERS, [wire_columns])
            res_fit, res_quality = fit(numpy.hstack([wire, cuts]), res, ROUTING_LAYERS + CUT_LAYERS,
                                       [wire_columns, cut_columns])
            fits[corner, kind] = {"cap": cap_fit, "res": res_fit, "length": wire.sum(axis=0)}
            for name, quality in (("C", cap_quality), ("R", res_quality)):
                quality_rows.append([corner, kind, name, str(quality["nets"]), f"{quality['r_squared']:.4f}",
                                     f"{quality['median'] * 100:.1f}%", f"{quality['p90'] * 100:.1f}%",
                                     f"{quality['total'] * 100:+.2f}%"])

    print()
    print("Per-layer fit on signal nets: R in ohm/um, C in fF/um (ground plus coupling)")
    print()
    header_row = ["Layer", "Platform R"] + [f"R {corner}" for corner in spefs] + ["Platform C"] + [f"C {corner}" for corner in spefs]
    rows = []
    for layer in ROUTING_LAYERS:
        platform = platform_layers.get(layer, {"res": None, "cap": None})
        rows.append([layer, format_value(platform["res"], 1e3)]
                    + [format_value(fits[corner, "signal"]["res"][layer]) for corner in spefs]
                    + [format_value(platform["cap"], 1e3)]
                    + [format_value(fits[corner, "signal"]["cap"][layer], digits=3) for corner in spefs])
    print(table(header_row, rows))

    print()
    print("Via resistance in ohm per via (single cut)")
    print()
    rows = []
    for cut in CUT_LAYERS:
        platform = platform_layers.get(cut, {"res": None})
        rows.append([cut, format_value(platform["res"], 1e3), format_value(cut_resistance.get(cut))]
                    + [format_value(fits[corner, "signal"]["res"][cut]) for corner in spefs])
    print(table(["Via", "Platform", "LEF cut"] + list(spefs), rows))

    print()
    print("Clock nets fitted alone: R in ohm/um, C in fF/um")
    print()
    rows = []
    for layer in ROUTING_LAYERS:
        rows.append([layer] + [format_value(fits[corner, "clock"]["res"][layer]) for corner in spefs]
                    + [format_value(fits[corner, "clock"]["cap"][layer], digits=3) for corner in spefs])
    print(table(["Layer"] + [f"R {corner}" for corner in spefs] + [f"C {corner}" for corner in spefs], rows))

    print()
    print("Fit quality per net (relative error of the fitted against the extracted value; total is the sum's error)")
    print()
    print(table(["Corner", "Nets", "Value", "Count", "R^2", "Median", "90th pct", "Total"], quality_rows))

    # WIRE RC FOR PLACEMENT
    # Layers without a fitted value take the nearest fitted layer's figure, so
    # the average covers all the routed length.
    def average(corner, kind, quantity):
        values = fits[corner, kind][quantity]
        wire = fits[corner, kind]["length"]
        total = 0.0
        for i, layer in enumerate(ROUTING_LAYERS):
            value = values[layer]
            if value is None:
                value = nearest(values, i)
            total += value * wire[i]
        return total / wire.sum()

    def nearest(values, index):
        for distance in range(1, len(ROUTING_LAYERS)):
            for other in (index - distance, index + distance):
                if 0 <= other < len(ROUTING_LAYERS) and values[ROUTING_LAYERS[other]] is not None:
                    return values[ROUTING_LAYERS[other]]
        return 0.0

    wire_rc = {(corner, kind): (average(corner, kind, "res"), average(corner, kind, "cap"))
               for corner in spefs for kind in groups}
    print()
    print("Average wire RC for set_wire_rc, weighted by routed length per layer (ohm/um, fF/um)")
    print()
    rows = [["platform", format_value(platform_wire["signal"]["res"], 1e3), format_value(platform_wire["signal"]["cap"], 1e3, 3),
             format_value(platform_wire["clock"]["res"], 1e3), format_value(platform_wire["clock"]["cap"], 1e3, 3)]]
    for corner in spefs:
        rows.append([corner] + [format_value(wire_rc[corner, kind][i], digits=digits)
                                for kind in groups for i, digits in ((0, 4), (1, 3))])
    print(table(["Corner", "Signal R", "Signal C", "Clock R", "Clock C"], rows))

    # TCL
    kept, from_lef, omitted = [], [], []
    body = []
    for corner in written:
        values = fits[corner, "signal"]
        body += ["", f"# {corner.upper()}"]
        for layer in ROUTING_LAYERS:
            res, cap = values["res"][layer], values["cap"][layer]
            if res is None or cap is None:
                platform = platform_layers.get(layer)
                if platform is None:
                    omitted.append(layer)
                    continue
                kept.append(layer)
                res = platform["res"] * 1e3 if res is None else res
                cap = platform["cap"] * 1e3 if cap is None else cap
            body.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res / 1e3:.5E} -capacitance {cap / 1e3:.5E}")
        for cut in CUT_LAYERS:
            res = values["res"][cut]
            if res is None:
                res = cut_resistance.get(cut)
                if res is None:
                    omitted.append(cut)
                    continue
                from_lef.append(cut)
            body.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {res / 1e3:.5E}")
        for kind in groups:
            res, cap = wire_rc[corner, kind]
            body.append(f"set_wire_rc -corner {corner} -{kind} -resistance {res / 1e3:.5E} -capacitance {cap / 1e3:.5E}")

    def names_of(items):
        items = list(dict.fromkeys(items))
        return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]

    sources = ", ".join(f"{Path(spef_files[corner]).name} ({corner})" for corner in written)
    notes = ["Units as in the platform's setRC.tcl (kOhm/um, pF/um). Capacitance is ground plus coupling,",
             "fitted on signal nets, and set_wire_rc is the average over the routed length per layer."]
    if all(scaled_only[corner] for corner in written):
        units = " and ".join(f"{spefs[corner][0]['C_UNIT']:g} PF at {corner}" for corner in written)
        notes.append(f"The extractions differ only in *C_UNIT ({units}), so resistance is the same at every corner.")
    if kept:
        notes.append(f"{names_of(kept)} carries no routed wire in the fitted design and keeps the platform's value.")
    if from_lef:
        notes.append(f"{names_of(from_lef)} carry no signal via and take the tech LEF's cut resistance.")
    if omitted:
        notes.append(f"{names_of(omitted)} carry no signal wire and are not set.")
    lines = [f"# Generated by scripts/fit_layer_rc.py from {arguments.label}{Path(arguments.def_file).name} and {sources}; do not edit", ""]
    lines += ["# " + line for line in wrap(" ".join(notes), 76)]
    lines += body
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print()
    print(f"Wrote {arguments.output}")


def read_cut_resistance(path, layer_type):
    values = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0].upper() == "LAYER":
            layer = words[1]
        elif layer is not None and words[:1] == ["END"]:
            layer = None
        elif layer is not None and layer_type.get(layer) == "CUT" and words[:1] == ["RESISTANCE"]:
            values[layer] = float(words[1].rstrip(";"))
    return values


if __name__ == "__main__":
    main()
