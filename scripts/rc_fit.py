#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : per-layer wire and via RC fitted to extraction
# ============================================================================

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readers import KIT, CheckError

ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPEF_CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
SPEF_RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}


# ----------------------------------------------------------------------------
# Tech LEF layers and vias
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"no tech LEF {path}")
    routing, cuts, vias = [], [], {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if via is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = finish_via(via, routing, cuts, path)
                    via = None
                elif words[0] == "LAYER":
                    via["current"] = words[1]
                    via["layers"].append(words[1])
                elif words[0] == "RECT" and via["current"] in cuts:
                    via["cuts"] += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                if words[1] == "ROUTING":
                    routing.append(layer)
                elif words[1] == "CUT":
                    cuts.append(layer)
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layers": [], "current": None, "cuts": 0}
    if not routing or not vias:
        raise CheckError(f"{path}: no routing layers or no vias")
    return routing, cuts, vias


def finish_via(via, routing, cuts, path):
    metals = [name for name in via["layers"] if name in routing]
    cut = [name for name in via["layers"] if name in cuts]
    if len(metals) != 2 or len(cut) != 1:
        raise CheckError(f"{path}: via {via['name']} is not metal, cut, metal")
    metals.sort(key=routing.index)
    return {"bottom": metals[0], "cut": cut[0], "top": metals[1], "cuts": max(via["cuts"], 1)}


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def def_tokens(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def_vias(words, routing, cuts, vias, path):
    name = words[1]
    layers, cut_rects, rowcol = [], 0, None
    k = 2
    while k < len(words):
        if words[k] == "+" and k + 1 < len(words):
            key = words[k + 1]
            if key == "LAYERS":
                layers += words[k + 2:k + 5]
            elif key == "ROWCOL":
                rowcol = int(words[k + 2]) * int(words[k + 3])
            elif key in ("RECT", "POLYGON"):
                layers.append(words[k + 2])
                if words[k + 2] in cuts:
                    cut_rects += 1
        k += 1
    metals = sorted({layer for layer in layers if layer in routing}, key=routing.index)
    cut = {layer for layer in layers if layer in cuts}
    if len(metals) != 2 or len(cut) != 1:
        raise CheckError(f"{path}: DEF via {name} is not metal, cut, metal")
    count = rowcol or cut_rects or 1
    vias[name] = {"bottom": metals[0], "cut": cut.pop(), "top": metals[1], "cuts": count}


def parse_routing(words, k, net, routing, vias, path):
    """Walk one routing statement from words[k] (a layer) to the next + or ;."""
    name = net["name"]
    layer = None
    last = None
    expect_layer = True
    while k < len(words) and words[k] not in ("+", ";"):
        word = words[k]
        if expect_layer:
            if word not in routing:
                raise CheckError(f"{path}: net {name} routes on unknown layer {word}")
            layer = word
            last = None
            expect_layer = False
            k += 1
            while k < len(words) and words[k] in ("TAPER", "TAPERRULE", "STYLE"):
                k += 1 if words[k] == "TAPER" else 2
            continue
        if word == "NEW":
            expect_layer = True
            k += 1
        elif word == "(":
            close = words.index(")", k)
            values = words[k + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"{path}: net {name} has a malformed point {' '.join(values)}")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else 0
            except (TypeError, ValueError):
                raise CheckError(f"{path}: net {name} has a malformed point {' '.join(values)}")
            length = extension
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            net["length"][layer] = net["length"].get(layer, 0) + length
            box = net["box"]
            net["box"] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            last = (x, y)
            k = close + 1
        elif word == "MASK":
            k += 2
        elif word == "RECT":
            net["patches"] += 1
            k = words.index(")", k) + 1
        elif word == "VIRTUAL":
            close = words.index(")", k)
            last = (int(words[k + 2]), int(words[k + 3]))
            k = close + 1
        elif word in vias:
            via = vias[word]
            if last is None:
                raise CheckError(f"{path}: net {name} places via {word} before any point")
            if layer == via["bottom"]:
                layer = via["top"]
            elif layer == via["top"]:
                layer = via["bottom"]
            else:
                raise CheckError(f"{path}: net {name} places via {word} on layer {layer}")
            net["vias"][via["cut"]] = net["vias"].get(via["cut"], 0) + 1
            net["cuts"][via["cut"]] = net["cuts"].get(via["cut"], 0) + via["cuts"]
            k += 1
            if k < len(words) and words[k] in ORIENTS:
                k += 1
        else:
            raise CheckError(f"{path}: net {name} has an unknown via or keyword {word}")
    net["routed"] = True
    return k


def parse_net(words, routing, vias, path):
    try:
        return parse_net_words(words, routing, vias, path)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: net statement is cut short: {' '.join(words[:4])}")


def parse_net_words(words, routing, vias, path):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{path}: net statement does not start with '-': {' '.join(words[:4])}")
    net = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "rule": None, "routed": False,
           "length": {}, "vias": {}, "cuts": {}, "patches": 0,
           "box": [math.inf, math.inf, -math.inf, -math.inf]}
    k = 2
    while k < len(words) and words[k] != ";":
        if words[k] != "+":
            k += 1
            continue
        key = words[k + 1] if k + 1 < len(words) else ";"
        if key in ROUTING_KEYS:
            k = parse_routing(words, k + 2, net, routing, vias, path)
        elif key == "USE":
            net["use"] = words[k + 2]
            k += 3
        elif key == "NONDEFAULTRULE":
            net["rule"] = words[k + 2]
            k += 3
        elif key == "SUBNET":
            raise CheckError(f"{path}: net {net['name']} has a SUBNET, which is not read")
        else:
            k += 2
    return net


def read_def_nets(path, routing, cuts, vias):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    design, units, declared = None, None, None
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("VIAS", "NETS"):
                    section = words[0]
                    if section == "NETS":
                        declared = int(words[1])
                continue
            if line.lstrip().startswith("#"):
                continue
            words = def_tokens(line)
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise CheckError(f"{path}: {section} ends inside a statement")
                if section == "NETS":
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                try:
                    read_def_vias(statement, routing, cuts, vias, path)
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: via statement is cut short: {' '.join(statement[:4])}")
            else:
                net = parse_net(statement, routing, vias, path)
                nets[net["name"]] = net
            statement = []
        else:
            raise CheckError(f"{path}: no complete NETS section")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared != len(nets):
        raise CheckError(f"{path}: NETS declares {declared} nets, {len(nets)} were read")
    if not any(net["routed"] for net in nets.values()):
        raise CheckError(f"{path}: no net carries routing")
    for net in nets.values():
        net["length"] = {layer: dbu / units for layer, dbu in net["length"].items()}
        box = net["box"]
        net["span"] = (box[2] - box[0] + box[3] - box[1]) / units if net["length"] else 0.0
    return design, nets


# ----------------------------------------------------------------------------
# SPEF nets
# ----------------------------------------------------------------------------

def spef_unit(words, scales, path):
    try:
        return float(words[1]) * scales[words[2].upper()]
    except (IndexError, KeyError, ValueError):
        raise CheckError(f"{path}: unsupported unit line {' '.join(words)}")


def read_spef(path):
    if not os.path.isfile(path):
        raise CheckError(f"no SPEF {path}")
    design, cap_unit, res_unit = None, None, None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if net is not None:
                    if head == "*END":
                        nets[net["name"]] = net
                        net = None
                    elif head in ("*CONN", "*CAP", "*RES"):
                        section = head
                    elif section == "*CONN":
                        pass
                    elif head.startswith("*") and not head[1:].isdigit():
                        raise CheckError(f"{path}:{number}: {head} inside net {net['name']}")
                    elif section == "*CAP" and len(words) == 3:
                        net["ground"] += float(words[2]) * cap_unit
                    elif section == "*CAP" and len(words) == 4:
                        net["coupling"] += float(words[3]) * cap_unit
                    elif section == "*RES" and len(words) == 4:
                        net["res"] += float(words[3]) * res_unit
                    elif section in ("*CAP", "*RES"):
                        raise CheckError(f"{path}:{number}: malformed {section} line")
                    continue
                if head == "*DESIGN":
                    design = words[1].strip('"')
                elif head == "*C_UNIT":
                    cap_unit = spef_unit(words, SPEF_CAP_SCALE, path)
                elif head == "*R_UNIT":
                    res_unit = spef_unit(words, SPEF_RES_SCALE, path)
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif section == "*NAME_MAP" and head.startswith("*") and head[1:].isdigit():
                    names[head] = words[1].replace("\\", "")
                elif head == "*D_NET":
                    if cap_unit is None or res_unit is None:
                        raise CheckError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                    name = names.get(words[1], words[1]) if words[1].startswith("*") else words[1]
                    if name.startswith("*"):
                        raise CheckError(f"{path}:{number}: {words[1]} is not in the name map")
                    net = {"name": name.replace("\\", ""), "total": float(words[2]) * cap_unit,
                           "ground": 0.0, "coupling": 0.0, "res": 0.0}
                    section = None
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: malformed line '{line.strip()}'")
    if net is not None:
        raise CheckError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return design, nets


# ----------------------------------------------------------------------------
# Platform values
# ----------------------------------------------------------------------------

def read_set_rc(path):
    """Layer -> (resistance, capacitance) in the Liberty's kOhm and fF per um."""
    if not os.path.isfile(path):
        raise CheckError(f"no setRC file {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            for k, word in enumerate(words[1:-1], 1):
                if word.startswith("-") and not words[k + 1].startswith("-"):
                    options[word] = words[k + 1]
            if words[0] == "set_layer_rc":
                name = options.get("-layer") or options.get("-via")
            elif "-signal" in words:
                name = "signal"
            else:
                continue
            values[name] = (float(options.get("-resistance", "nan")),
                            float(options.get("-capacitance", "nan")))
    if not values:
        raise CheckError(f"{path}: no set_layer_rc lines")
    return values


# ----------------------------------------------------------------------------
# Non-negative least squares (Lawson and Hanson)
# ----------------------------------------------------------------------------

def nnls(matrix, target):
    scale = numpy.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    a = matrix / scale
    gram = a.T @ a
    moment = a.T @ target
    columns = a.shape[1]
    x = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    tolerance = 1e-10 * max(1.0, numpy.abs(moment).max())
    for _ in range(10 * columns + 10):
        gradient = moment - gram @ x
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        passive[numpy.argmax(numpy.where(passive, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(gram[numpy.ix_(passive, passive)], moment[passive],
                                                rcond=None)[0]
            if trial[passive].min() > 0:
                break
            shrink = passive & (trial <= 0)
            alpha = numpy.min(x[shrink] / (x[shrink] - trial[shrink]))
            x = x + alpha * (trial - x)
            passive &= x > 1e-14
            x[~passive] = 0.0
        x = trial
    return x / scale


def fit(rows, target, names):
    """Fit minimising the relative error of each net. Returns values, relative errors, errors."""
    kept = target > 0
    rows, target = rows[kept], target[kept]
    weights = 1.0 / target
    matrix = rows * weights[:, None]
    ones = numpy.ones(len(target))
    values = nnls(matrix, ones)
    prediction = rows @ values
    error = numpy.abs(prediction - target) / target

    # Standard error of each positive value from the weighted residual
    spread = numpy.full(len(names), math.nan)
    active = values > 0
    if active.sum() and len(target) > active.sum():
        residual = matrix @ values - ones
        variance = residual @ residual / (len(target) - active.sum())
        normal = matrix[:, active].T @ matrix[:, active]
        try:
            covariance = numpy.linalg.inv(normal) * variance
            spread[active] = numpy.sqrt(numpy.diag(covariance))
        except numpy.linalg.LinAlgError:
            pass
    return values, error, spread


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percentile(values, share):
    return float(numpy.percentile(values, share)) if len(values) else math.nan


def ratio_text(value, reference):
    if not reference or math.isnan(reference) or math.isnan(value):
        return "n/a"
    return f"{value / reference:.2f}"


def report_fit(title, selected, layers, cuts, platform):
    print()
    print("=" * 78)
    print(title)
    print("=" * 78)
    if len(selected) < 2 * (len(layers) + len(cuts)):
        raise CheckError(f"{title}: {len(selected)} nets are too few to fit")

    lengths = numpy.array([[net["length"].get(layer, 0.0) for layer in layers] for net in selected])
    counts = numpy.array([[net["vias"].get(cut, 0) for cut in cuts] for net in selected], dtype=float)
    resistance = numpy.array([net["res"] for net in selected])
    total_cap = numpy.array([net["total"] for net in selected])
    ground_cap = numpy.array([net["ground"] for net in selected])

    # Resistance from wire and vias
    r_names = layers + cuts
    r_values, r_error, r_spread = fit(numpy.hstack([lengths, counts]), resistance, r_names)

    # Capacitance, total and ground only, no intercept
    c_values, c_error, c_spread = fit(lengths, total_cap, layers)
    g_values, g_error, _ = fit(lengths, ground_cap, layers)

    # Capacitance with a per-net intercept
    with_one = numpy.hstack([lengths, numpy.ones((len(selected), 1))])
    i_values, i_error, _ = fit(with_one, total_cap, layers + ["net"])

    # Platform values against extraction
    platform_r = numpy.array([platform.get(name, (math.nan, math.nan))[0] * 1e3 for name in r_names])
    platform_c = numpy.array([platform.get(name, (math.nan, math.nan))[1] for name in layers])
    platform_r_error = numpy.abs(numpy.hstack([lengths, counts]) @ numpy.nan_to_num(platform_r)
                                 - resistance) / resistance
    platform_ratio_r = resistance / (numpy.hstack([lengths, counts]) @ numpy.nan_to_num(platform_r))
    platform_ratio_c = total_cap / (lengths @ numpy.nan_to_num(platform_c))

    # Folded per-um resistance and capacitance for set_wire_rc
    total_length = lengths.sum(axis=1, keepdims=True)
    fold_r, fold_r_error, _ = fit(total_length, resistance, ["all"])
    fold_c, fold_c_error, _ = fit(total_length, total_cap, ["all"])

    print(f"nets fitted {len(selected)}, wire {lengths.sum():.0f} um, vias {counts.sum():.0f}")
    print()
    header = (f"{'layer':<6} {'nets':>6} {'length um':>10} {'r fit':>8} {'+-':>6} {'r kit':>8} {'ratio':>6}"
              f"  {'c fit':>7} {'+-':>6} {'c kit':>7} {'ratio':>6} {'c gnd':>7}")
    print(header)
    print(f"{'':<6} {'':>6} {'':>10} {'ohm/um':>8} {'':>6} {'ohm/um':>8} {'':>6}"
          f"  {'fF/um':>7} {'':>6} {'fF/um':>7} {'':>6} {'fF/um':>7}")
    for k, layer in enumerate(layers):
        used = int((lengths[:, k] > 0).sum())
        print(f"{layer:<6} {used:>6} {lengths[:, k].sum():>10.0f} {r_values[k]:>8.2f} {r_spread[k]:>6.2f}"
              f" {platform_r[k]:>8.2f} {ratio_text(r_values[k], platform_r[k]):>6}"
              f"  {c_values[k]:>7.4f} {c_spread[k]:>6.4f} {platform_c[k]:>7.4f}"
              f" {ratio_text(c_values[k], platform_c[k]):>6} {g_values[k]:>7.4f}")
    print()
    print(f"{'cut':<6} {'nets':>6} {'vias':>10} {'r fit':>8} {'+-':>6} {'r kit':>8} {'ratio':>6}")
    print(f"{'':<6} {'':>6} {'':>10} {'ohm':>8} {'':>6} {'ohm':>8}")
    for j, cut in enumerate(cuts):
        k = len(layers) + j
        used = int((counts[:, j] > 0).sum())
        print(f"{cut:<6} {used:>6} {counts[:, j].sum():>10.0f} {r_values[k]:>8.2f} {r_spread[k]:>6.2f}"
              f" {platform_r[k]:>8.2f} {ratio_text(r_values[k], platform_r[k]):>6}")
    print()
    print(f"{'model':<34} {'median |err|':>12} {'p90 |err|':>10}")
    for label, error in (("resistance, fit", r_error),
                         ("resistance, kit values", platform_r_error),
                         ("capacitance total, fit", c_error),
                         ("capacitance ground only, fit", g_error),
                         ("capacitance total, fit + intercept", i_error),
                         ("resistance, one value", fold_r_error),
                         ("capacitance, one value", fold_c_error)):
        print(f"{label:<34} {percentile(error, 50):>12.3f} {percentile(error, 90):>10.3f}")
    print()
    via_share = (counts @ r_values[len(layers):]) / resistance
    detour = lengths.sum(axis=1) / numpy.array([max(net["span"], 1e-3) for net in selected])
    print(f"share of extracted resistance in vias: median {numpy.median(via_share):.2f}, "
          f"p90 {percentile(via_share, 90):.2f}")
    print(f"routed length over route box half perimeter: median {numpy.median(detour):.2f}, "
          f"p90 {percentile(detour, 90):.2f}")
    print(f"extracted over kit estimate, median: resistance {numpy.median(platform_ratio_r):.2f}, "
          f"capacitance {numpy.median(platform_ratio_c):.2f}")
    print(f"capacitance intercept {i_values[-1]:.3f} fF per net")
    print(f"one value over all layers: r {fold_r[0]:.2f} ohm/um, c {fold_c[0]:.4f} fF/um "
          f"(kit signal {platform.get('signal', (math.nan,))[0] * 1e3:.2f} ohm/um, "
          f"{platform.get('signal', (math.nan, math.nan))[1]:.4f} fF/um)")
    return dict(zip(r_names, r_values)), dict(zip(layers, c_values)), dict(zip(r_names, r_spread))


def report_other(title, selected, layers, cuts, r_fit, c_fit):
    if not selected:
        print(f"{title}: no nets")
        return
    lengths = numpy.array([[net["length"].get(layer, 0.0) for layer in layers] for net in selected])
    counts = numpy.array([[net["vias"].get(cut, 0) for cut in cuts] for net in selected], dtype=float)
    r_model = numpy.array([r_fit[name] for name in layers + cuts])
    c_model = numpy.array([c_fit[name] for name in layers])
    resistance = numpy.array([net["res"] for net in selected])
    capacitance = numpy.array([net["total"] for net in selected])
    r_ratio = resistance / (numpy.hstack([lengths, counts]) @ r_model)
    c_ratio = capacitance / (lengths @ c_model)
    print(f"{title}: {len(selected)} nets, extracted over signal fit, median "
          f"resistance {numpy.median(r_ratio):.2f}, capacitance {numpy.median(c_ratio):.2f}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C and per-cut via R to a SPEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef_file", help="extracted SPEF of the same design")
    parser.add_argument("--tech-lef", default=os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--set-rc", default=os.path.join(KIT, "setRC.tcl"))
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted (um)")
    parser.add_argument("--long-length", type=float, default=100.0, help="floor of the long-net fit (um)")
    arguments = parser.parse_args()

    try:
        routing, cuts, vias = read_tech_lef(arguments.tech_lef)
        platform = read_set_rc(arguments.set_rc)
        def_design, def_nets = read_def_nets(arguments.def_file, routing, cuts, vias)
        spef_design, spef_nets = read_spef(arguments.spef_file)

        # DEF against SPEF
        if def_design != spef_design:
            raise CheckError(f"DEF design {def_design} but SPEF design {spef_design}")
        stray = [name for name in spef_nets if name not in def_nets]
        if stray:
            raise CheckError(f"{len(stray)} SPEF nets are not in the DEF, first {stray[0]}")
        routed = [net for net in def_nets.values()
                  if net["use"] not in ("POWER", "GROUND") and (net["length"] or net["vias"])]
        missing = [net["name"] for net in routed if net["name"] not in spef_nets]
        if missing:
            raise CheckError(f"{len(missing)} routed DEF nets are not in the SPEF, first {missing[0]}")
        for net in routed:
            net.update({key: spef_nets[net["name"]][key]
                        for key in ("total", "ground", "coupling", "res")})
        unbalanced = sum(1 for net in routed
                         if abs(net["ground"] + net["coupling"] - net["total"]) > 0.01 * net["total"] + 1e-6)

        # Nets by use and length
        def long_enough(net, floor):
            return sum(net["length"].values()) > floor and net["res"] > 0 and net["total"] > 0
        signal = [net for net in routed if net["use"] != "CLOCK" and net["rule"] is None]
        clock = [net for net in routed if net["use"] == "CLOCK"]
        ruled = [net for net in routed if net["use"] != "CLOCK" and net["rule"] is not None]
        fitted = [net for net in signal if long_enough(net, arguments.min_length)]
        layers = [layer for layer in routing if any(net["length"].get(layer, 0) > 0 for net in fitted)]
        used_cuts = [cut for cut in cuts if any(net["vias"].get(cut, 0) > 0 for net in fitted)]
        if not fitted:
            raise CheckError(f"no signal net is longer than {arguments.min_length} um")

        print(f"DEF {arguments.def_file}")
        print(f"SPEF {arguments.spef_file}")
        print(f"design {def_design}, DEF nets {len(def_nets)}, SPEF nets {len(spef_nets)}, routed {len(routed)}")
        print(f"signal {len(signal)}, clock {len(clock)}, non-default rule {len(ruled)}, "
              f"patches {sum(net['patches'] for net in routed)}")
        print(f"nets whose SPEF total differs from ground plus coupling by over 1%: {unbalanced}")
        multi = sum(net["cuts"].get(cut, 0) - net["vias"].get(cut, 0) for net in routed for cut in net["vias"])
        print(f"extra cuts in multi-cut vias: {multi}")

        r_fit, c_fit, _ = report_fit(f"Signal nets over {arguments.min_length:g} um", fitted, layers,
                                     used_cuts, platform)
        long_nets = [net for net in fitted if long_enough(net, arguments.long_length)]
        report_fit(f"Signal nets over {arguments.long_length:g} um", long_nets, layers, used_cuts, platform)

        print()
        report_other("clock nets", [net for net in clock if long_enough(net, arguments.min_length)],
                     layers, used_cuts, r_fit, c_fit)
        report_other(f"signal nets of {arguments.min_length:g} um or less",
                     [net for net in signal if not long_enough(net, arguments.min_length)
                      and net["res"] > 0 and net["total"] > 0 and sum(net["length"].values()) > 0],
                     layers, used_cuts, r_fit, c_fit)

        # Fitted values in set_layer_rc units (Liberty kOhm and fF per um)
        print()
        for layer in layers:
            print(f"set_layer_rc -layer {layer} -resistance {r_fit[layer] / 1e3:.4e} "
                  f"-capacitance {c_fit[layer]:.4e}")
        for cut in used_cuts:
            print(f"set_layer_rc -via {cut} -resistance {r_fit[cut] / 1e3:.4e}")
    except CheckError as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
