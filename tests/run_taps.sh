#!/usr/bin/env bash
# Testbench on a copy of the tree built with another TAPS (tests/run_taps.sh 11)
set -euo pipefail

taps=${1:-}
case "$taps" in
  7 | 9 | 11) ;;
  *)
    echo "usage: $0 TAPS, with TAPS 7, 9 or 11" >&2
    exit 2
    ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$root/build/taps$taps
rm -rf "$scratch"
mkdir -p "$scratch"

# Copy of the tracked files as they stand, without the cases
cd "$root"
git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$scratch"
cd "$scratch"
rm -rf tests/cases

# TAPS in the RTL package and the model
sed -i "s/^\(  localparam int TAPS = \)[0-9]*;/\1$taps;/" rtl/gbb_pkg.sv
sed -i "s/^TAPS = [0-9]*$/TAPS = $taps/" model/gbb_model.py
if ! grep -q "^  localparam int TAPS = $taps;$" rtl/gbb_pkg.sv || ! grep -q "^TAPS = $taps$" model/gbb_model.py; then
  echo "FAIL: TAPS = $taps not set in rtl/gbb_pkg.sv and model/gbb_model.py" >&2
  exit 1
fi

# Cases from the model
if ! nice -n 10 python3 model/gen_cases.py --verbose >cases.log 2>&1; then
  tail -20 cases.log >&2
  echo "FAIL: gen_cases.py at TAPS = $taps" >&2
  exit 1
fi

# Largest code and fitted errors of each case, in chips
awk '
  / code / { code = ($8 < 0 ? -$8 : $8); fitted = ($11 < 0 ? -$11 : $11)
             if (code > code_max) code_max = code
             if (fitted > fitted_max) fitted_max = fitted
             epochs++ }
  /^[a-z]+: [0-9]+ setup writes/ { printf "MODEL %s epochs %d code_error_max %.4f fitted_error_max %.4f\n",
                                          substr($1, 1, length($1) - 1), epochs, code_max, fitted_max
                                   code_max = 0; fitted_max = 0; epochs = 0 }
' cases.log

# Bench through signoff, as in CI
set +e
nice -n 10 signoff run signoff/havre_gbb.toml -j 4 --only design,bench --out "$scratch/build/signoff" >signoff.log 2>&1
verdict=$?
set -e
cat signoff.log

# Every run of design.json must end in BENCH PASS
failed=0
runs=0
for plusargs in $(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()))
'); do
  runs=$((runs + 1))
  log=build/signoff/bench/run.$plusargs.log
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "RUN $plusargs PASS"
  else
    echo "RUN $plusargs FAIL ${last:-no verdict}"
    failed=$((failed + 1))
  fi
done

grep -h '^FIGURE' build/signoff/bench/run.test=workload.log 2>/dev/null || true

if [ "$verdict" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$runs" -eq 0 ]; then
  echo "TAPS $taps: FAIL ($failed of $runs runs failed, signoff exit $verdict)"
  exit 1
fi
echo "TAPS $taps: PASS ($runs runs)"
