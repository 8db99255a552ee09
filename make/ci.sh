#!/usr/bin/env bash
# CI steps in three groups side by side: the top's bench work, the partition's
# bench work, and the flow of both levels through placement with its checks.
# Every step runs even after a failure, so one report shows all that broke.
set -u
signoff=${SIGNOFF:-signoff}
make=${MAKE:-make}
build=${BUILD:-build}
out=$build/signoff
mkdir -p "$out"

step() {
  local group=$1
  shift
  echo "== $*"
  if "$@"; then
    echo "pass" >> "$out/ci-$group.results"
  else
    echo "fail" >> "$out/ci-$group.results"
    echo "== failed: $*"
  fi
}

top_bench() {
  step top "$signoff" run signoff/havre_gbb.toml -j 7 --only lock,design,bench,mutants,coverage --out "$out/ci-top"
}

corr_bench() {
  step corr "$signoff" run signoff/gbb_corr.toml -j 4 --only lock,design,bench,mutants,coverage --out "$out/ci-corr"
}

flow() {
  step flow "$make" --no-print-directory ci-corr
  step flow "$signoff" run signoff/gbb_corr.toml --early "$build/gbb_corr/place.odb" --out "$out/ci-corr-early"
  step flow "$make" --no-print-directory synth-top
  step flow "$signoff" run signoff/havre_gbb.toml --early "$build/havre_gbb/synth.v" --out "$out/ci-top-early"
  step flow "$make" --no-print-directory pdn-top
  step flow env LEVEL=havre_gbb BUILD_DIR="$build/havre_gbb" CORR_DIR="$build/gbb_corr" CHECK_DB="$build/havre_gbb/pdn.odb" \
    openroad -exit -no_init flow/check_floorplan.tcl
}

start=$(date +%s)
rm -f "$out"/ci-*.results "$out"/ci-*.log
top_bench > "$out/ci-top-bench.log" 2>&1 &
top_pid=$!
corr_bench > "$out/ci-corr-bench.log" 2>&1 &
corr_pid=$!
flow > "$out/ci-flow.log" 2>&1 &
flow_pid=$!
wait $top_pid $corr_pid $flow_pid

# Logs in a fixed order, then the counts
for log in ci-top-bench ci-corr-bench ci-flow; do
  cat "$out/$log.log"
done
passed=$(cat "$out"/ci-*.results 2> /dev/null | grep -c '^pass$')
failed=$(cat "$out"/ci-*.results 2> /dev/null | grep -c '^fail$')
steps=$((passed + failed))
if [ "$steps" -ne 8 ]; then
  echo "== $steps of the 8 steps reported"
  failed=$((failed + 8 - steps))
fi
echo "ci: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed" | tee "$out/ci-summary.txt"
test "$failed" -eq 0
