#!/usr/bin/env bash
# Both levels from the committed files to the sealed, filled GDS with every ECO
# round, the feed points, signoff's whole runs (the die's extra rules in a run of
# their own) and the project's own scripts, then one summary line.
# Each stage keeps its pinned thread count, so a run repeats.
set -u
make=${MAKE:-make}
signoff=${SIGNOFF:-signoff}
build=${BUILD:-build}
out=$build/signoff
mkdir -p "$out"
summary=()
status=0
start=$(date +%s)

note() {
  echo "make signoff: $* ($(( $(date +%s) - start )) s)"
}

verdict() {
  local report=$1/report.json
  [ -f "$report" ] && python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$report" 2> /dev/null || echo "NO REPORT"
}

# The partition through placement and its placed views, which the die's floorplan
# and placement read. Then the partition to its GDS and routed views beside the die
# through detailed routing (the two share no stage from there on: 6 and 8 threads),
# the partition's whole run beside the die's ECO rounds, and the die to its GDS.
note "partition through placement"
if ! "$make" --no-print-directory check-corr views-corr; then
  echo "make signoff: FAIL, the partition did not build"
  exit 1
fi
note "partition to GDS beside the die through detailed routing (partition's log: $out/make-corr.log)"
"$make" --no-print-directory gds-corr handoff-corr > "$out/make-corr.log" 2>&1 &
corr_build=$!
# The die's flow checks on its placed database are an own check below, beside the
# others, rather than a step that stops the build
"$make" --no-print-directory route-top
top_route=$?
wait $corr_build
corr_built=$?
cat "$out/make-corr.log"
if [ $corr_built -ne 0 ]; then
  echo "make signoff: FAIL, the partition did not build"
  exit 1
fi
rm -f "$out/signoff-corr.ended"
( "$signoff" run signoff/gbb_corr.toml -j 6 --record --out "$out/signoff-corr" > "$out/signoff-corr.log" 2>&1
  echo $? > "$out/signoff-corr.ended" ) &
corr_run=$!

note "die to GDS"
if [ $top_route -ne 0 ] || ! "$make" --no-print-directory gds-top; then
  wait $corr_run
  echo "make signoff: FAIL, the die did not build; gbb_corr $(verdict "$out/signoff-corr")"
  exit 1
fi

# Feed points from the final database
note "feed points"
cp signoff/havre_gbb.sources.toml "$out/sources-before.toml"
if "$make" --no-print-directory power-sources; then
  if cmp -s signoff/havre_gbb.sources.toml "$out/sources-before.toml"; then
    summary+=("feed points unchanged")
  else
    summary+=("feed points regenerated (signoff/havre_gbb.sources.toml changed)")
  fi
else
  summary+=("feed points FAIL")
  status=1
fi

# The kit's extra rules on the die's GDS need no other run, so they start at once
note "extra rules"
sed -e 's/^extra_rules = false$/extra_rules = true/' signoff/havre_gbb.toml > "$out/havre_gbb_extra.toml"
grep -q '^extra_rules = true$' "$out/havre_gbb_extra.toml" || { echo "make signoff: no extra_rules line in signoff/havre_gbb.toml"; status=1; }
"$signoff" run "$out/havre_gbb_extra.toml" -j 4 --only drc --out "$out/signoff-top-extra" > "$out/signoff-top-extra.log" 2>&1 &
extra_run=$!

# The kit's strict antenna reading and its recommended top-metal rules on the
# same GDS, which signoff's drc does not run
note "strict antennas and recommended top-metal rules"
"$make" --no-print-directory antenna-strict LAYOUT_THREADS=3 > "$out/own-antenna-strict.log" 2>&1 &
antenna_run=$!
"$make" --no-print-directory drc-recommended LAYOUT_THREADS=2 > "$out/own-drc-recommended.log" 2>&1 &
recommended_run=$!

# The die's whole run finds the partition's passing run on the same GDS under
# build/signoff, so it starts once that run has ended
note "die's whole run, once the partition's has ended"
(
  while [ ! -f "$out/signoff-corr.ended" ]; do
    sleep 20
  done
  echo "make signoff: die's whole run starts ($(( $(date +%s) - start )) s)"
  "$signoff" run signoff/havre_gbb.toml -j 8 --record --out "$out/signoff-top" > "$out/signoff-top.log" 2>&1
) &
top_run=$!

# Own scripts while signoff runs (the floorplan checks judge the placed databases,
# before fillers and repair)
own_passed=0
own_failed=0
own() {
  local name=$1
  shift
  note "own check $name"
  if "$@" > "$out/own-$name.log" 2>&1; then
    own_passed=$((own_passed + 1))
  else
    own_failed=$((own_failed + 1))
    summary+=("$name FAIL (see $out/own-$name.log)")
  fi
  grep -h -E "^(check_flow|scan_shift|four_state|flat_timing|capture_timing|mode_timing|check_floorplan|em_check|handoff|check_handoff):" "$out/own-$name.log" | tail -n 12
}
own check-top "$make" --no-print-directory check-top
own scan-shift "$make" --no-print-directory scan-shift
own four-state "$make" --no-print-directory four-state
own flat-timing "$make" --no-print-directory flat-timing
own capture-timing "$make" --no-print-directory capture-timing
# The flow's own timing of each mode and corner, for comparison with signoff's
# (a report, not a check)
note "flow's per-mode timing"
"$make" --no-print-directory mode-timing > "$out/flow-mode-timing.log" 2>&1 || summary+=("flow's per-mode timing did not finish (see $out/flow-mode-timing.log)")
grep -h "^mode_timing:" "$out/flow-mode-timing.log" | grep -E "setup|clock pins"
own floorplan-top env LEVEL=havre_gbb BUILD_DIR="$build/havre_gbb" CORR_DIR="$build/gbb_corr" CHECK_DB="$build/havre_gbb/place.odb" \
  openroad -exit -no_init flow/check_floorplan.tcl
own floorplan-corr env LEVEL=gbb_corr BUILD_DIR="$build/gbb_corr" CORR_DIR="$build/gbb_corr" CHECK_DB="$build/gbb_corr/place.odb" \
  openroad -exit -no_init flow/check_floorplan.tcl

wait $corr_run
own em-corr "$make" --no-print-directory em-corr EM_CORR_RUN="$out/signoff-corr"
# Hand-off views of both levels from the final databases, with their check
own handoff "$make" --no-print-directory handoff
wait $top_run
own em-top "$make" --no-print-directory em-top EM_TOP_RUN="$out/signoff-top"
wait $extra_run
for entry in antenna-strict:$antenna_run drc-recommended:$recommended_run; do
  name=${entry%%:*}
  if wait "${entry##*:}"; then
    own_passed=$((own_passed + 1))
  else
    own_failed=$((own_failed + 1))
    summary+=("$name FAIL (see $out/own-$name.log)")
  fi
  grep -h -E "^(antenna_strict|drc_recommended):" "$out/own-$name.log" | tail -n 3
done

corr=$(verdict "$out/signoff-corr")
top=$(verdict "$out/signoff-top")
extra=$( [ -f "$out/signoff-top-extra/report.json" ] && python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['checks']['drc']['status'].upper())" "$out/signoff-top-extra/report.json" 2> /dev/null || echo "NO REPORT")
for result in "$corr" "$top"; do
  [ "$result" = "PASS" ] || status=1
done
[ "$extra" = "PASS" ] || status=1
[ $own_failed -eq 0 ] || status=1
for line in "${summary[@]}"; do
  echo "make signoff: $line"
done
echo "make signoff: gbb_corr $corr, havre_gbb $top, extra rules $extra, own scripts $own_passed passed $own_failed failed, $(( $(date +%s) - start )) s"
exit $status
