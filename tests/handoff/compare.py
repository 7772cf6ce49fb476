# ============================================================================
# compare.py: port paths of the model against the routed block
# ============================================================================

import json
import sys

folder, corners, macros, limit = sys.argv[1:5]
corners = corners.split()
macros = set(macros.split(","))
limit = float(limit)
failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL: {message}")


def check(name):
    try:
        with open(f"{folder}/{name}.json") as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{name}.json not parsed: {error}")
        return None
    if not checks:
        fail(f"{name}.json holds no path")
        return None
    return checks[0]


def cells(path):
    found = set()
    for side in ("source_clock_path", "source_path", "target_clock_path"):
        for point in path.get(side, []):
            found.add(point.get("cell", ""))
    return found


for corner in corners:
    for direction in ("in", "out"):
        model = check(f"model_{corner}_{direction}")
        routed = check(f"routed_{corner}_{direction}")
        derated = check(f"derated_{corner}_{direction}")
        if model is None or routed is None or derated is None:
            continue

        # A path through an SRAM pin rests on the kit's abstract of it
        estimate = " (estimate, through an SRAM)" if cells(routed) & macros else ""
        kind = "port to register" if direction == "in" else "register to port"
        model_slack = model["slack"] * 1e9
        routed_slack = routed["slack"] * 1e9
        derated_slack = derated["slack"] * 1e9
        difference = model_slack - routed_slack
        print(f"{corner} {kind}: {routed['startpoint']} -> {routed['endpoint']}{estimate}")
        print(f"  {'model, OpenSTA':<34} setup slack {model_slack:7.3f} ns")
        print(f"  {'routed with SPEF, OpenROAD':<34} setup slack {routed_slack:7.3f} ns"
              f"   model - routed {difference:+.3f} ns")
        print(f"  {'routed, derates 0.95 and 1.05':<34} setup slack {derated_slack:7.3f} ns"
              f"   model - routed {model_slack - derated_slack:+.3f} ns")
        if abs(difference) > limit:
            fail(f"{corner} {kind}: model and routed block differ by {difference:+.3f} ns "
                 f"(limit {limit} ns)")

sys.exit(1 if failures else 0)
