#!/usr/bin/env python3
# Markers and ratios of the strict antenna run, from its report database
import argparse
import sys

import lyrdb

METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIO = {}
for layer, ratio in METALS:
    RATIO["Ant.b_" + layer] = ratio
    RATIO["Ant.e_" + layer] = ratio
for layer, ratio in VIAS:
    RATIO["Ant.d_" + layer] = ratio
    RATIO["Ant.f_" + layer] = ratio
RULES = ["Ant.a", "Ant.c"] + list(RATIO) + ["Ant.g", "Ant.h", "Ant.i"]

# A marker of the cumulative metal rule (Ant.b, limit 200) may stand up to 220,
# 10% over the limit. Every other marker fails.
METAL_MARGIN = 220.0
LISTED = 5
WORST = 10


def ratio_of(marker):
    name = RATIO.get(marker.category)
    if name is None or name not in marker.values:
        return None
    try:
        return float(marker.values[name])
    except ValueError:
        return None


def fail(message):
    print("antenna_strict: FAIL, " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--status", type=int, required=True, help="klayout's exit status")
parser.add_argument("--list", required=True, help="file for the list of every marker")
args = parser.parse_args()

if args.status == 124:
    fail("klayout timed out")
if args.status != 0:
    fail("klayout ended with exit status %d" % args.status)
try:
    categories, markers = lyrdb.read(args.report)
except lyrdb.ReportError as error:
    fail(str(error))

# The report must hold exactly the deck's rules, so that a changed deck is seen
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail("the report lacks rules %s" % " ".join(missing))
unknown = (set(categories) | {m.category for m in markers}) - set(RULES)
if unknown:
    fail("the report has rules this check does not know: %s" % " ".join(sorted(unknown)))

# Markers by rule
standing = []
failing = []
lines = []
for rule in RULES:
    found = [m for m in markers if m.category == rule]
    if not found:
        continue
    found.sort(key=lambda m: -(ratio_of(m) or 0.0))
    print("antenna_strict: %s, %d marker%s" % (rule, len(found), "" if len(found) == 1 else "s"))
    for index, marker in enumerate(found):
        ratio = ratio_of(marker)
        text = "ratio %s at %s, cell %s" % ("%.2f" % ratio if ratio is not None else "not in report",
                                             marker.location(), marker.cell)
        lines.append("%s %s" % (rule, text))
        if index < LISTED:
            print("  " + text)
        if rule.startswith("Ant.b_") and ratio is not None and ratio <= METAL_MARGIN:
            standing.append(marker)
        else:
            failing.append(marker)
    if len(found) > LISTED:
        print("  and %d more in %s" % (len(found) - LISTED, args.list))
with open(args.list, "w") as listing:
    listing.write("".join(line + "\n" for line in lines))

# Worst cumulative metal ratios, one line a gate at its highest layer
worst = {}
for marker in markers:
    ratio = ratio_of(marker)
    key = (marker.cell, round(marker.x, 3), round(marker.y, 3))
    if ratio is not None and marker.category[:6] in ("Ant.b_", "Ant.e_"):
        if key not in worst or ratio >= ratio_of(worst[key]):
            worst[key] = marker
ranked = sorted(worst.values(), key=lambda m: -ratio_of(m))[:WORST]
if ranked:
    print("antenna_strict: worst cumulative metal ratios")
    for marker in ranked:
        print("  %10.2f %-16s at %s, cell %s" % (ratio_of(marker), marker.category, marker.location(), marker.cell))

counts = {}
for marker in failing:
    counts[marker.category] = counts.get(marker.category, 0) + 1
if failing:
    message = "%d of %d markers fail (%s)" % (len(failing), len(markers), ", ".join("%s %d" % item for item in counts.items()))
    if ranked:
        message += "; worst cumulative metal ratio %.2f at %s, cell %s" % (
            ratio_of(ranked[0]), ranked[0].location(), ranked[0].cell)
    fail(message)
if standing:
    print("antenna_strict: PASS, %d rules, %d Ant.b markers up to %g (worst %.2f at %s, cell %s)" % (
        len(RULES), len(standing), METAL_MARGIN, ratio_of(ranked[0]), ranked[0].location(), ranked[0].cell))
else:
    print("antenna_strict: PASS, %d rules, no markers" % len(RULES))
