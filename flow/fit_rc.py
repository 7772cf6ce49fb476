#!/usr/bin/env python3
# ============================================================================
# fit_rc.py: wire RC of the estimate, fitted to the sign-off extraction
# ============================================================================
#
# Usage: fit_rc.py ROUTED.def SLOW.spef RUN > flow/rc_estimate.tcl
#
# Reads the routed wires of each net from the DEF (length by layer, number of
# vias) and the extracted resistance and capacitance of the same net from the
# slow-corner SPEF, and fits by least squares
#   C(net) = sum over layers of c(layer) * length(layer)
#   R(net) = sum over layers of r(layer) * length(layer) + r(via) * vias
# over the nets of at least MIN_LENGTH um. The resistance of a net is the sum
# of its resistors, which equals the wire's series resistance on a tree.
# The vias' capacitance is folded into the layers' values, since the
# estimate gives vias resistance only. The layer-free values, which the
# placement and clock tree estimates use, are the long nets' extracted
# resistance and capacitance over their length. Writes Tcl for
# flow/common.tcl.

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LENGTH = 30.0
# The layer-free values (placement and clock tree estimates) are taken from
# the long nets only, where wire resistance counts: on short nets the vias
# at the pins make up most of the resistance, but their delay is small.
LONG_LENGTH = 400.0


def read_def(path):
    lengths, vias, clock = {}, {}, set()
    net = None
    inside = False
    dbu = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
                vias[net] = 0
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                clock.add(net)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = re.findall(r"\(([^)]*)\)", rest)
            tail = rest.split(")")[-1].strip().rstrip(";").strip()
            if tail and tail[0].isalpha():
                vias[net] += 1
            x0 = y0 = None
            for point in points:
                fields = point.split()
                x = x0 if fields[0] == "*" else int(fields[0])
                y = y0 if fields[1] == "*" else int(fields[1])
                if x0 is not None and layer in lengths[net]:
                    lengths[net][layer] += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
    if dbu is None:
        sys.exit("fit_rc: no UNITS line in the DEF")
    for net in lengths:
        for layer in LAYERS:
            lengths[net][layer] /= dbu
    return lengths, vias, clock


def read_spef(path):
    names, cap, res = {}, {}, {}
    c_unit = r_unit = None
    units = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * units[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                cap[net] = float(fields[2]) * c_unit
                res[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
                elif fields and not fields[0][1:].isdigit():
                    section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit("fit_rc: no *C_UNIT or *R_UNIT line in the SPEF")
    return cap, res


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fit_rc.py ROUTED.def SLOW.spef RUN")
    def_path, spef_path, run = sys.argv[1:]
    lengths, vias, clock = read_def(def_path)
    cap, res = read_spef(spef_path)
    nets = [net for net in lengths if net in cap and sum(lengths[net].values()) >= MIN_LENGTH]
    if len(nets) < 1000:
        sys.exit(f"fit_rc: only {len(nets)} nets of {MIN_LENGTH} um or more in both files")

    length = np.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    count = np.array([vias[net] for net in nets], dtype=float)
    c_fit, *_ = np.linalg.lstsq(length, np.array([cap[net] for net in nets]), rcond=None)
    r_fit, *_ = np.linalg.lstsq(np.column_stack([length, count]), np.array([res[net] for net in nets]),
                                rcond=None)
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        sys.exit(f"fit_rc: a fitted value is not positive: C {c_fit} R {r_fit}")
    c_ratio = np.array([cap[net] for net in nets]) / (length @ c_fit)
    r_ratio = np.array([res[net] for net in nets]) / (np.column_stack([length, count]) @ r_fit)

    # Layer-free values: extracted resistance and capacitance of the long
    # nets of each class over their routed length, vias included.
    def blend(selected):
        if len(selected) < 10:
            sys.exit(f"fit_rc: only {len(selected)} nets for a layer-free value")
        total = sum(sum(lengths[net].values()) for net in selected)
        return sum(res[net] for net in selected) / total, sum(cap[net] for net in selected) / total, len(selected)

    long_nets = [net for net in nets if sum(lengths[net].values()) >= LONG_LENGTH]
    signal = blend([net for net in long_nets if net not in clock])
    clocks = blend([net for net in long_nets if net in clock])

    print("# Generated by flow/fit_rc.py; do not edit. Regenerate with")
    print(f"#   flow/fit_rc.py ROUTED.def SLOW.spef RUN > flow/rc_estimate.tcl")
    print(f"# Fitted on run {run}: {len(nets)} routed nets of {MIN_LENGTH:.0f} um or more,")
    print("# against the sign-off extraction at the slow corner (kit rules, capacitance")
    print("# scaled for the slow corner). Units: kohm/um, pF/um, kohm per via.")
    print(f"# Capacitance fit: net/fit median {np.median(c_ratio):.3f}, 10th percentile "
          f"{np.percentile(c_ratio, 10):.3f}, 90th {np.percentile(c_ratio, 90):.3f}")
    print(f"# Resistance fit:  net/fit median {np.median(r_ratio):.3f}, 10th percentile "
          f"{np.percentile(r_ratio, 10):.3f}, 90th {np.percentile(r_ratio, 90):.3f}")
    print("# Routed length by layer: " + ", ".join(
        f"{layer} {um:.0f} um" for layer, um in zip(LAYERS, length.sum(axis=0))))
    print("set rc_fit_layers {")
    for layer, r, c in zip(LAYERS, r_fit, c_fit):
        print(f"  {layer} {{{r * 1e-3:.4e} {c * 1e12:.4e}}}")
    print("}")
    print(f"set rc_fit_via    {r_fit[-1] * 1e-3:.4e}")
    print(f"# Layer-free values from the nets of {LONG_LENGTH:.0f} um or more: {signal[2]} signal nets, "
          f"{clocks[2]} clock nets")
    print(f"set rc_fit_signal {{{signal[0] * 1e-3:.4e} {signal[1] * 1e12:.4e}}}")
    print(f"set rc_fit_clock  {{{clocks[0] * 1e-3:.4e} {clocks[1] * 1e12:.4e}}}")


if __name__ == "__main__":
    main()
