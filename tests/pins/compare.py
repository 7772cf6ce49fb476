# ============================================================================
# compare.py: built pin order table against the committed one
# ============================================================================

import re
import sys

COLUMNS = ["port", "edge", "layer", "x_um", "y_um", "width_um", "order"]
EDGES   = ["north", "south", "east", "west"]
SHOWN   = 10

revision, committed_path, built_path = sys.argv[1:4]


def fail(message, details=()):
    print(f"PINS FAIL {revision}: {message}")
    for detail in details[:SHOWN]:
        print(f"  {detail}")
    sys.exit(1)


def readable(fields):
    return (len(fields) == len(COLUMNS)
            and fields[1] in EDGES
            and all(re.fullmatch(r"-?[0-9]+\.[0-9]{3}", value) for value in fields[3:6])
            and re.fullmatch(r"[1-9][0-9]*", fields[6]) is not None)


def load(path):
    try:
        with open(path, encoding="ascii", newline="\n") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if lines[-1] == "":
        lines.pop()

    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    if start == len(lines) or lines[start].split("\t") != COLUMNS:
        fail(f"no column line in {path}")

    rows = {}
    sequence = []
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        fields = line.split("\t")
        if not readable(fields):
            fail(f"line {number} of {path} cannot be read", [line])
        if fields[0] in rows:
            fail(f"port {fields[0]} listed twice in {path}")
        rows[fields[0]] = dict(zip(COLUMNS, fields))
        sequence.append(fields[0])
    if not rows:
        fail(f"no pins in {path}")
    return lines[:start], rows, sequence


committed_comments, committed, committed_sequence = load(committed_path)
built_comments, built, built_sequence = load(built_path)
differences = []

# Header: database, die outline, supply pins
for number in range(max(len(committed_comments), len(built_comments))):
    before = committed_comments[number] if number < len(committed_comments) else "(none)"
    after = built_comments[number] if number < len(built_comments) else "(none)"
    if before != after:
        differences.append(f"header line {number + 1}: table '{before}', built '{after}'")

# Pins
for port in committed_sequence:
    if port not in built:
        differences.append(f"port {port} is not in the built database")
for port in built_sequence:
    if port not in committed:
        differences.append(f"port {port} is missing from the table")
for port in committed_sequence:
    if port not in built:
        continue
    before, after = committed[port], built[port]
    changed = [column for column in COLUMNS[1:] if before[column] != after[column]]
    if changed:
        table = ", ".join(f"{column} {before[column]}" for column in changed)
        layout = ", ".join(f"{column} {after[column]}" for column in changed)
        differences.append(f"{after['edge']} pin {port}: table {table}; built {layout}")

# Row sequence, which only matters once every pin agrees
if not differences and committed_sequence != built_sequence:
    first = next(index for index, pair in enumerate(zip(committed_sequence, built_sequence)) if pair[0] != pair[1])
    differences.append(f"rows out of sequence from pin {first + 1} ({committed_sequence[first]})")

if differences:
    fail(f"{committed_path} and {built_path} differ ({len(differences)} found)", differences)

counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in built.values())}" for edge in EDGES)
print(f"PINS PASS {revision}: {len(built)} pins as in {committed_path} ({counts})")
