"""check.py: verdict on the report of the strict antenna deck (tests/antenna).

    python3 tests/antenna/check.py REPORT.lyrdb [--stand 220] [--cases]

Every rule of the deck must be present in the report as a category. A marker
of a metal rule (Ant.b_LAYER) carries the net's cumulative ratio up to that
layer; one at or below --stand is listed as standing, one above fails. A
marker of any other rule (cumulative via ratio, poly, contact, diode size and
well) fails. A marker whose ratio can't be read, or a report without its
categories, fails as well.

--cases reads the report of tests/antenna/make_cases.py instead, and passes
only where the check fails exactly on the cases that break the rule.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's cumulative figure for each rule
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"])
LIMIT = 200.0


def fail(message):
    print(f"ANTENNA CHECK FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} can't be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no categories or items")
    names = {c.findtext("name", "").strip("'") for c in categories}
    missing = [r for r in RULES if r not in names]
    if missing:
        fail(f"report {path} lacks the rules {' '.join(missing)}")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            m = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if m:
                values[m.group(1)] = float(m.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", text)]
                if not points:
                    fail(f"unread shape in {category}: {text}")
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shape = (min(xs), min(ys), max(xs), max(ys))
            else:
                fail(f"unread value in {category}: {text}")
        if shape is None:
            fail(f"marker of {category} without a shape")
        ratio = None
        layer = category.split("_", 1)[1] if "_" in category else ""
        if category.startswith("Ant.b_") or category.startswith("Ant.e_"):
            key = METAL_SUM.get(layer)
            if key not in values:
                fail(f"marker of {category} at {shape} without its ratio {key}")
            ratio = values[key]
        elif category.startswith("Ant.d_") or category.startswith("Ant.f_"):
            key = VIA_SUM.get(layer)
            if key not in values:
                fail(f"marker of {category} at {shape} without its ratio {key}")
            ratio = values[key]
        markers.append({"rule": category, "cell": cell, "shape": shape, "ratio": ratio})
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--cases", action="store_true")
    args = parser.parse_args()
    markers = read(args.report)

    failing = []
    standing = []
    for m in markers:
        if m["rule"].startswith("Ant.b_") and m["ratio"] <= args.stand:
            standing.append(m)
        else:
            failing.append(m)

    for m in sorted(markers, key=lambda m: (m["rule"], m["cell"], m["shape"])):
        ratio = "" if m["ratio"] is None else f" ratio {m['ratio']:.1f}"
        verdict = "stands" if m in standing else "FAIL"
        x0, y0, x1, y1 = m["shape"]
        print(f"ANTENNA {m['rule']} cell {m['cell']} gate at ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f}){ratio} {verdict}")

    # Worst ratio by rule, for the record
    worst = {}
    for m in markers:
        if m["ratio"] is not None:
            worst[m["rule"]] = max(worst.get(m["rule"], 0.0), m["ratio"])
    for rule in RULES:
        count = sum(1 for m in markers if m["rule"] == rule)
        if count:
            w = f", worst ratio {worst[rule]:.1f}" if rule in worst else ""
            print(f"ANTENNA rule {rule}: {count} markers{w}")

    if args.cases:
        # Gates of the inverter at y = 0 (bare) and y = 20 (high) must be
        # flagged on Metal2, the one at y = 40 (diode) nowhere
        def flagged(y0, rule=None):
            return any(y0 - 1 <= m["shape"][1] <= y0 + 5 and (rule is None or m["rule"] == rule) for m in failing)
        bare, high, diode = flagged(0.0, "Ant.b_Metal2"), flagged(20.0, "Ant.b_Metal2"), flagged(40.0)
        print(f"ANTENNA cases: bare flagged {bare}, high flagged {high}, diode flagged {diode}")
        if bare and high and not diode:
            print("ANTENNA CASES PASS: the check fails on the two wires without a diode joined by Metal2, "
                  "and passes the one with it")
            sys.exit(0)
        print("ANTENNA CASES FAIL: the check did not tell the cases apart")
        sys.exit(1)

    if failing:
        fail(f"{len(failing)} markers over the limits ({len(standing)} metal markers standing at or below "
             f"{args.stand:g})")
    print(f"ANTENNA CHECK PASS: no marker over the limits; {len(standing)} metal markers between "
          f"{LIMIT:g} and {args.stand:g} stand")


if __name__ == "__main__":
    main()
