#!/usr/bin/env python3
# ============================================================================
# release_record.py: figures of one make signoff run, from its build folder
# ============================================================================
#
# Usage: flow/release_record.py BUILD RUN COMMIT [SIGNOFF_LOG [START]] > runs/FILE.txt
#
# START says what the build folder held when make signoff began (default:
# "an empty build folder"); it is copied into the first line as given.
#
# Reads, for each revision, the sign-off report
# (BUILD/signoff/aqm-REVISION/report.json), the verdict line in
# BUILD/logs/signoff-REVISION.log, the stage times (BUILD/REVISION/reports/
# runtimes.txt), the report of global-route against extracted slack
# (correlation.txt), the strict antenna check's output (BUILD/logs/
# antenna-REVISION.log) and the hand-off manifest, and from SIGNOFF_LOG, the
# output of make signoff, the own checks' results, the clock check lines and
# the wall time. A file or section that is missing is written as MISSING and
# makes the script exit 1, so that a record is never silently short.

import json
import os
import re
import sys

REVISIONS = ("base", "ceded")
# The main figures of a sign-off report that the record keeps
FIGURES = ("synth_cells", "cell_area_um2", "die_area_um2", "core_area_um2", "utilisation_pct",
           "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "wire_length_um", "vias", "power_mw", "ir_drop_pct", "ir_drop_mv", "drc_violations",
           "router_violations", "lines_percent", "branches_percent", "mutants_percent",
           "control_mutants_percent")
missing = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        missing.append(path)
        return None


def out(line=""):
    print(line)


def revision(build, name):
    out(f"## aqm-{name}")
    out()
    log = read(os.path.join(build, "logs", f"signoff-{name}.log"))
    verdicts = [l for l in (log or "").splitlines() if l.startswith("SIGNOFF ")]
    if not verdicts:
        missing.append(f"verdict line of aqm-{name}")
        out("verdict: MISSING")
    for line in verdicts:
        out(line)
    out()

    text = read(os.path.join(build, "signoff", f"aqm-{name}", "report.json"))
    if text is None:
        out("report.json: MISSING")
        return
    report = json.loads(text)

    out("check         status  items       seconds")
    for check, body in report["checks"].items():
        items = body.get("items", [])
        passed = sum(1 for i in items if i["status"] == "pass")
        out(f"{check:<13} {body['status']:<7} {passed:>4} of {len(items):<4} {body.get('seconds', 0):>8.0f}")
    out()

    # Every item that did not pass, with its text
    for check, body in report["checks"].items():
        for item in body.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                out(f"{item['status']} {check}:{item['name']}: {item['text']}")
    out()

    # Slack by mode and corner, and the groups whose counts the notes quote
    for check in ("slack", "clocks", "electrical", "ir", "drc", "lvs", "routing", "antenna"):
        body = report["checks"].get(check)
        if body is None:
            missing.append(f"aqm-{name} check {check}")
            out(f"{check}: MISSING")
            continue
        for item in body.get("items", []):
            if check == "slack" or not item["name"].startswith("pending/"):
                out(f"{check}:{item['name']}: {item['text']}")
        for note in body.get("notes", []):
            out(f"{check} note: {note}")
    out()

    out("figures:")
    for key in FIGURES:
        if key not in report["figures"]:
            missing.append(f"aqm-{name} figure {key}")
            out(f"  {key} = MISSING")
        else:
            out(f"  {key} = {report['figures'][key]}")
    out()

    reports = os.path.join(build, name, "reports")
    times = read(os.path.join(reports, "runtimes.txt"))
    if times is not None:
        out("stage times (s):")
        for line in times.splitlines():
            out(f"  {line}")
        out()
    correlation = read(os.path.join(reports, "correlation.txt"))
    if correlation is not None:
        out("correlation: " + correlation.strip().splitlines()[-1])
        out()
    # The strict antenna deck's verdict on the GDS (make check-antenna), with
    # every marker it listed
    antenna = read(os.path.join(build, "logs", f"antenna-{name}.log"))
    if antenna is not None:
        lines = [l for l in antenna.splitlines() if l.startswith(("ANTENNA ", "ANTENNA-NAME "))]
        if not any(l.startswith("ANTENNA CHECK ") for l in lines):
            missing.append(f"antenna verdict of aqm-{name}")
            lines.append("ANTENNA CHECK verdict: MISSING")
        out("antenna check (strict deck):")
        for line in lines:
            out(f"  {line}")
        out()
    manifest = read(os.path.join(build, "handoff", name, "MANIFEST.txt"))
    if manifest is not None:
        out("hand-off manifest:")
        for line in manifest.splitlines():
            out(f"  {line}")
        out()


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: release_record.py BUILD RUN COMMIT [SIGNOFF_LOG [START]]")
    build, run, commit = sys.argv[1:4]
    start = sys.argv[5] if len(sys.argv) > 5 else "an empty build folder"
    out(f"# Run {run}: make signoff on commit {commit}, from {start}")
    out(f"# Written by flow/release_record.py from the build folder and the output of make signoff")
    out()
    if len(sys.argv) > 4:
        log = read(sys.argv[4]) or ""
        out("## make signoff")
        out()
        keep = re.compile(r"^(signoff: |CLOCK |TIMING |SCAN PASS|SCAN FAIL|PINS |REVISION |XCHECK |HANDOFF|handoff "
                          r"|check_floorplan: |FAIL  |[a-z-]+-bad: |check-|ANTENNA )")
        for line in log.splitlines():
            if keep.match(line):
                out(line)
        out()
    for name in REVISIONS:
        revision(build, name)
    if missing:
        out("MISSING: " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
