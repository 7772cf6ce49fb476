#!/usr/bin/env python3
# ============================================================================
# probe_spef_ratio.py: net by net, R and C of one SPEF against another
# ============================================================================
#
# A probe, not a sign-off check. Usage:
#   probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef
# The columns name the first file extracted and the second estimated, as in
# probe P23; any two SPEF files of one database compare alike (first over
# second). Reads each net's total capacitance (the *D_NET line) and total resistance
# (the sum of its *RES section) from both files, and prints, by the
# estimated capacitance of the net, the number of nets and the ratio of the
# extracted to the estimated sums. Nets missing from either file, or with no
# resistor in either, are left out and counted.

import re
import sys

CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    cap_unit = res_unit = None
    names, caps, res = {}, {}, {}
    net = section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * CAP_UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * RES_UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name)
                caps[net] = float(total) * cap_unit
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and net is not None and line[:1].isdigit():
                res[net] += float(line.split()[3]) * res_unit
            elif net is None and re.match(r"\*\d+ ", line):
                key, value = line.split()[:2]
                names[key] = value
    if cap_unit is None or res_unit is None or not caps:
        sys.exit(f"probe_spef_ratio: {path}: no units or no nets read")
    return caps, res


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef")
    ext_c, ext_r = read_spef(sys.argv[1])
    est_c, est_r = read_spef(sys.argv[2])
    nets = [n for n in ext_c if est_c.get(n, 0) > 0 and est_r.get(n, 0) > 0 and ext_r[n] > 0]
    print(f"nets: {len(ext_c)} extracted, {len(est_c)} estimated, {len(nets)} compared, "
          f"{len(ext_c) - len(nets)} left out (missing, or no wire in either)")
    print(f"{'estimated C (fF)':>18} {'nets':>7} {'C ext/est':>10} {'R ext/est':>10}")
    edges = [0, 5, 10, 20, 40, 80, 160, float("inf")]
    for low, high in zip(edges, edges[1:]):
        chosen = [n for n in nets if low <= est_c[n] * 1e15 < high]
        if not chosen:
            continue
        c_ratio = sum(ext_c[n] for n in chosen) / sum(est_c[n] for n in chosen)
        r_ratio = sum(ext_r[n] for n in chosen) / sum(est_r[n] for n in chosen)
        print(f"{low:>8g} to {high:<7g} {len(chosen):>7} {c_ratio:>10.3f} {r_ratio:>10.3f}")


if __name__ == "__main__":
    main()
