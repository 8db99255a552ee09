#!/usr/bin/env python3
# Markers of the kit's DRC runner on the top metal tables, from its report database
import argparse
import pathlib
import sys

import lyrdb

LISTED = 5


def fail(message):
    print("drc_recommended: FAIL, " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True)
parser.add_argument("--log", required=True, help="the runner's output")
parser.add_argument("--status", type=int, required=True, help="the runner's exit status")
parser.add_argument("--rule", action="append", default=[], help="a rule that must have run")
args = parser.parse_args()

if args.status == 124:
    fail("the runner timed out")
try:
    log = pathlib.Path(args.log).read_text(errors="replace")
except OSError as error:
    fail("no runner output: %s" % error)

# The deck must have run to its end with the recommended rules
if "KLayout DRC run for tables" not in log:
    fail("the deck did not finish (runner's exit status %d), see %s" % (args.status, args.log))
if "RECOMMENDED enabled: true" not in log:
    fail("recommended rules were not enabled, see %s" % args.log)
for rule in args.rule:
    if "Executing rule %s\n" % rule not in log:
        fail("rule %s did not run, see %s" % (rule, args.log))

reports = sorted(pathlib.Path(args.run_dir).glob("*.lyrdb"))
if len(reports) != 1:
    fail("%d report databases in %s, expected one" % (len(reports), args.run_dir))
try:
    categories, markers = lyrdb.read(reports[0])
except lyrdb.ReportError as error:
    fail(str(error))
for rule in args.rule:
    if rule not in categories:
        fail("the report lacks rule %s" % rule)

counts = {}
for marker in markers:
    counts.setdefault(marker.category, []).append(marker)
for rule, found in counts.items():
    print("drc_recommended: %s, %d marker%s" % (rule, len(found), "" if len(found) == 1 else "s"))
    for marker in found[:LISTED]:
        print("  at %s, cell %s" % (marker.location(), marker.cell))
    if len(found) > LISTED:
        print("  and %d more" % (len(found) - LISTED))

if markers:
    fail("%d marker%s (%s)" % (len(markers), "" if len(markers) == 1 else "s",
                              ", ".join("%s %d" % (rule, len(found)) for rule, found in counts.items())))
if args.status != 0:
    fail("no markers, but the runner ended with exit status %d, see %s" % (args.status, args.log))
print("drc_recommended: PASS, %d rules, no markers, %s run" % (len(categories), " ".join(args.rule)))
