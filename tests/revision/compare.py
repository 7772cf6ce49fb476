# ============================================================================
# compare.py: base and ceded revisions keep macros and pins
# ============================================================================

import csv
import sys


def load(path):
    with open(path, newline="") as handle:
        rows = {row["name"]: row for row in csv.DictReader(handle)}
    if not rows:
        sys.exit(f"REVISION FAIL: {path} is empty")
    return rows


base_pins, ceded_pins, base_macros, ceded_macros, strip = sys.argv[1:6]
strip = float(strip)
errors = []

# Macros and the corridor between them keep their place and orientation
base = load(base_macros)
ceded = load(ceded_macros)
if base.keys() != ceded.keys():
    errors.append(f"macro names differ: {sorted(base.keys() ^ ceded.keys())[:4]}")
for name in sorted(base.keys() & ceded.keys()):
    before, after = base[name], ceded[name]
    if (before["orient"], before["x"], before["y"]) != (after["orient"], after["x"], after["y"]):
        errors.append(f"macro {name} at {before['x']},{before['y']} {before['orient']} moved to "
                      f"{after['x']},{after['y']} {after['orient']}")
print(f"macros: {len(base)} compared")

# North, south and west pins stay put; east pins move in by the strip
base = load(base_pins)
ceded = load(ceded_pins)
if base.keys() != ceded.keys():
    errors.append(f"pin names differ: {sorted(base.keys() ^ ceded.keys())[:4]}")
east = 0
for name in sorted(base.keys() & ceded.keys()):
    before, after = base[name], ceded[name]
    if (before["edge"], before["layer"]) != (after["edge"], after["layer"]):
        errors.append(f"pin {name} changed edge or layer")
        continue
    dx = float(before["x"]) - float(after["x"])
    dy = float(before["y"]) - float(after["y"])
    if before["edge"] == "inside":
        errors.append(f"pin {name} is on no die edge")
    elif before["edge"] == "east":
        east += 1
        if abs(dx - strip) > 0.0005 or abs(dy) > 0.0005:
            errors.append(f"east pin {name} moved by {dx:.3f},{dy:.3f}, not by the strip of {strip:.3f}")
    elif abs(dx) > 0.0005 or abs(dy) > 0.0005:
        errors.append(f"{before['edge']} pin {name} moved by {dx:.3f},{dy:.3f}")
print(f"pins: {len(base)} compared, {east} on the east edge")

for error in errors[:20]:
    print(f"  {error}")
if errors:
    sys.exit(f"REVISION FAIL: {len(errors)} differences")
print("REVISION PASS: macros, north, south and west pins kept; east pins moved in by the strip")
