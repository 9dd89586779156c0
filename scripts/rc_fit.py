#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

import numpy

MIN_NET_CAP = 0.05  # fF, below this a net is a pin-to-pin abutment
MIN_DELAY = 1e-3    # ps


def resolve(reference, names):
    head, colon, pin = reference.partition(":")
    return (names.get(head, head) + colon + pin).replace("\\", "")


def read_pin_caps(paths):
    """Input pin capacitance in fF by (cell, pin), from Liberty files."""
    caps = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        unit = 1.0
        cell = pin = None
        with opener(path, "rt", errors="replace") as text:
            for line in text:
                match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    unit = float(match.group(1)) * {"ff": 1.0, "pf": 1e3}[match.group(2).lower()]
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
                if match and cell and pin:
                    caps[(cell, pin)] = float(match.group(1)) * unit
    return caps


def elmore(driver, loads, resistors, node_caps):
    """Elmore delay (ohm fF) from the driver to each load, on a tree grown
    from the driver. Resistors that close a loop are left out."""
    links = {}
    for first, second, value in resistors:
        links.setdefault(first, []).append((second, value))
        links.setdefault(second, []).append((first, value))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in links.get(node, ()):
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: node_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node]
    return {load: delay[load] for load in loads if load in delay}


def read_spef(path, pin_caps=None):
    """Per net the total capacitance (fF) and, given pin capacitances, the
    Elmore delay (ps) from the driver to each load pin of an instance."""
    names = {}
    totals = {}
    delays = {}
    cap_unit = res_unit = 1.0
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                cap_unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif keyword == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = None
            elif keyword == "*D_NET":
                net = resolve(words[1], names)
                totals[net] = float(words[2]) * cap_unit
                driver = None
                loads = {}
                resistors = []
                node_caps = {}
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                if pin_caps is not None and driver is not None and loads:
                    for load, cap in loads.items():
                        node_caps[load] = node_caps.get(load, 0.0) + cap
                    for load, value in elmore(driver, loads, resistors, node_caps).items():
                        delays[(net, resolve(load, names))] = value * 1e-3
                section = None
            elif section == "map":
                names[keyword] = words[1]
            elif section == "conn" and keyword == "*I":
                if words[2] == "O":
                    driver = words[1]
                elif pin_caps is not None:
                    cell = words[-1]
                    pin = resolve(words[1], names).rpartition(":")[2]
                    cap = pin_caps.get((cell, pin), pin_caps.get((cell, pin.split("[")[0])))
                    if cap is None:
                        sys.exit(f"rc_fit: no capacitance for pin {pin} of {cell}")
                    loads[words[1]] = cap
            elif section == "conn" and keyword == "*P" and words[2] == "I":
                driver = words[1]
            elif section == "cap":
                node_caps[words[1]] = node_caps.get(words[1], 0.0) + float(words[-1]) * cap_unit
            elif section == "res":
                resistors.append((words[1], words[2], float(words[3]) * res_unit))
    if not totals:
        sys.exit(f"rc_fit: no nets in {path}")
    return totals, delays


def solve(matrix, target, weights):
    """Weighted least squares with every coefficient kept at zero or above."""
    free = list(range(matrix.shape[1]))
    coefficients = numpy.zeros(matrix.shape[1])
    while free:
        solution, *_ = numpy.linalg.lstsq(matrix[:, free] * weights[:, None], target * weights, rcond=None)
        if (solution >= 0).all():
            coefficients[free] = solution
            break
        free.pop(int(numpy.argmin(solution)))
    return coefficients


def rounded(value):
    return float(f"{value:.6g}")


def spread(estimate, target):
    error = numpy.abs(estimate - target) / target
    return {"mean_pct": round(100 * float(error.mean()), 1), "p95_pct": round(100 * float(numpy.percentile(error, 95)), 1)}


def read_platform(path):
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"]:
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer") or options.get("-via")
            layers[name] = {key[1:]: float(value) for key, value in options.items()
                            if key in ("-resistance", "-capacitance")}
    return layers


def layer_names(shares, prefix, letter):
    found = [path.stem[len(prefix):] for path in shares.glob(f"{prefix}{letter}*.spef")]
    return sorted(found, key=lambda name: int(name[1:]))


def fit_capacitance(arguments):
    shares = Path(arguments.shares)
    metals = layer_names(shares, "capacitance_", "M")
    if not metals:
        sys.exit(f"rc_fit: no capacitance shares in {shares}")
    extracted, _ = read_spef(arguments.extracted)
    none, _ = read_spef(shares / "capacitance_none.spef")
    metal_shares = {metal: read_spef(shares / f"capacitance_{metal}.spef")[0] for metal in metals}
    placement, _ = read_spef(shares / "capacitance_placement.spef")
    clock_nets = {line.strip().replace("\\", "") for line in open(shares / "clock_nets.txt") if line.strip()}

    nets = sorted(net for net in extracted if net in none and net in placement and extracted[net] > MIN_NET_CAP)
    if len(nets) < 1000:
        sys.exit(f"rc_fit: only {len(nets)} nets are both extracted and estimated")

    # A share is the net's length in um on one layer, from the estimate with
    # 1 fF/um there and nothing elsewhere. Each net counts by its relative
    # error, so the many short nets weigh as much as the long ones.
    base = numpy.array([none[net] for net in nets])
    lengths = numpy.array([[metal_shares[metal][net] for metal in metals] for net in nets]) - base[:, None]
    target = numpy.array([extracted[net] for net in nets])
    routed = lengths.sum(axis=1) > 0
    weights = numpy.where(routed, 1.0 / target, 0.0)
    capacitance = solve(lengths, target - base, weights)

    steiner = numpy.array([placement[net] for net in nets])
    is_clock = numpy.array([net in clock_nets for net in nets])
    wires = {}
    for kind, chosen in (("signal", ~is_clock & (steiner > 0)), ("clock", is_clock & (steiner > 0))):
        if chosen.sum() < 20:
            sys.exit(f"rc_fit: only {chosen.sum()} {kind} nets have a placement estimate")
        wires[kind] = float(solve(steiner[chosen, None], target[chosen], 1.0 / target[chosen])[0])

    fitted = lengths @ capacitance + base
    record = {
        "layers": {metal: float(capacitance[index]) for index, metal in enumerate(metals)
                   if lengths[:, index].sum() > 0},
        "wires": wires,
        "nets": int(routed.sum()),
        "error": spread(fitted[routed], target[routed]),
        "length_um": {metal: round(float(lengths[:, index].sum())) for index, metal in enumerate(metals)},
    }
    Path(arguments.out).write_text(json.dumps(record, indent=1) + "\n")
    # Resistance shares are estimated on these capacitances.
    lines = []
    for index, metal in enumerate(metals):
        value = record["layers"].get(metal, 0.0)
        lines.append(f"set fitted_capacitance({metal}) {value:.6g}")
        lines.append(f"set_layer_rc -layer {metal} -resistance 0 -capacitance {value:.6g}")
    for kind, value in wires.items():
        lines.append(f"set fitted_wire_capacitance({kind}) {value:.6g}")
    Path(arguments.out).with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    print(f"rc_fit: capacitance of {len(record['layers'])} layers on {record['nets']} nets, error {record['error']}")


def fit_resistance(arguments):
    shares = Path(arguments.shares)
    kit = json.loads(Path(arguments.kit).read_text())
    platform = read_platform(arguments.platform_rc)
    capacitance = json.loads(Path(arguments.capacitance).read_text())
    metals = layer_names(shares, "resistance_", "M")
    vias = layer_names(shares, "resistance_", "V")
    if not metals or not vias:
        sys.exit(f"rc_fit: no resistance shares in {shares}")
    pin_caps = read_pin_caps(kit["libs_ss"] + kit["macro_libs"])
    _, extracted = read_spef(arguments.extracted, pin_caps)
    _, none = read_spef(shares / "resistance_none.spef", pin_caps)
    layer_shares = {layer: read_spef(shares / f"resistance_{layer}.spef", pin_caps)[1] for layer in metals + vias}
    _, placement = read_spef(shares / "resistance_placement.spef", pin_caps)
    clock_nets = {line.strip().replace("\\", "") for line in open(shares / "clock_nets.txt") if line.strip()}

    loads = sorted(load for load in extracted if load in none and load in placement and extracted[load] > MIN_DELAY)
    if len(loads) < 1000:
        sys.exit(f"rc_fit: only {len(loads)} load pins are both extracted and estimated")

    # The Elmore delay of a load is linear in the layer resistances once the
    # capacitances are fixed. A share is the delay with 1 kohm/um (or 1 kohm
    # a cut) on one layer alone, so the fit matches wire delay rather than
    # resistance, which also counts branches that lead elsewhere. The fit is
    # a plain one, because wire delays add up along a path in picoseconds.
    base = numpy.array([none[load] for load in loads])
    delays = numpy.array([[layer_shares[layer][load] for layer in metals + vias] for load in loads]) - base[:, None]
    target = numpy.array([extracted[load] for load in loads])
    weights = numpy.ones(len(loads))
    resistance = solve(delays, target - base, weights)

    steiner = numpy.array([placement[load] for load in loads])
    is_clock = numpy.array([load[0] in clock_nets for load in loads])
    wires = {}
    for kind, chosen in (("signal", ~is_clock & (steiner > 0)), ("clock", is_clock & (steiner > 0))):
        value = float(solve(steiner[chosen, None], target[chosen], weights[chosen])[0])
        wires[kind] = {"resistance": rounded(value), "capacitance": rounded(capacitance["wires"][kind])}

    layers = {}
    for index, metal in enumerate(metals):
        if metal in capacitance["layers"] and delays[:, index].sum() > 0:
            layers[metal] = {"resistance": rounded(resistance[index]), "capacitance": rounded(capacitance["layers"][metal]),
                             "fitted": True}
        else:
            layers[metal] = dict(platform[metal], fitted=False)
    via_values = {}
    for index, via in enumerate(vias):
        column = len(metals) + index
        fitted = bool(delays[:, column].sum() > 0)
        via_values[via] = {"resistance": rounded(resistance[column]) if fitted else platform[via]["resistance"],
                           "fitted": fitted}
        # A cut that the fit holds at zero has its resistance taken up by the layers.
        if fitted and resistance[column] == 0:
            via_values[via]["held_at_zero"] = True

    fitted_delay = delays @ resistance + base
    record = {
        "generated_by": "scripts/rc_fit.py",
        "note": "generated, do not edit by hand",
        "layout": arguments.layout,
        "units": {"layer_resistance": "kohm/um", "layer_capacitance": "fF/um", "via_resistance": "kohm per cut"},
        "layers": layers,
        "vias": via_values,
        "wires": wires,
        "fit": {
            "nets": capacitance["nets"],
            "net_capacitance_error": capacitance["error"],
            "load_pins": len(loads),
            "elmore_delay_error": spread(fitted_delay, target),
            "loads_over_1ps": int((target > 1.0).sum()),
            "elmore_delay_over_1ps_error": spread(fitted_delay[target > 1.0], target[target > 1.0]),
            "global_route_length_um": capacitance["length_um"],
        },
    }
    Path(arguments.out).write_text(json.dumps(record, indent=1) + "\n")

    print(f"{'layer':6} {'R fitted':>10} {'R platform':>11} {'C fitted':>9} {'C platform':>11}")
    for metal in metals:
        print(f"{metal:6} {layers[metal]['resistance']:10.5f} {platform[metal]['resistance']:11.5f} "
              f"{layers[metal]['capacitance']:9.4f} {platform[metal]['capacitance']:11.4f}")
    for via in vias:
        print(f"{via:6} {via_values[via]['resistance']:10.5f} {platform[via]['resistance']:11.5f}")
    for kind, values in wires.items():
        print(f"{kind:6} wire R {values['resistance']:.5f} C {values['capacitance']:.4f}")
    for key, value in record["fit"].items():
        print(f"{key}: {value}")


def main():
    parser = argparse.ArgumentParser(description="Fit the per-layer wire RC of the estimates to an extraction.")
    parser.add_argument("stage", choices=["capacitance", "resistance"])
    parser.add_argument("--extracted", required=True, help="SPEF of the routed layout from the extractor")
    parser.add_argument("--shares", required=True, help="folder of the unit-value estimates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--capacitance", help="record of the capacitance stage")
    parser.add_argument("--kit", help="kit.json, for the Liberty files")
    parser.add_argument("--platform-rc", help="the platform's layer RC script, for comparison")
    parser.add_argument("--layout", help="name of the layout the fit is made on")
    arguments = parser.parse_args()
    if arguments.stage == "capacitance":
        fit_capacitance(arguments)
    else:
        for option in ("capacitance", "kit", "platform_rc", "layout"):
            if getattr(arguments, option) is None:
                sys.exit(f"rc_fit: the resistance stage needs --{option.replace('_', '-')}")
        fit_resistance(arguments)


if __name__ == "__main__":
    main()
