#!/bin/sh
# Runs a stage only when the content of its inputs has changed
stamp=$1
log=$2
inputs=$3
shift 3

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
done

# The command line and the variables it reads count as inputs too
hash=$( { echo "$*"; env | grep -E '^(LEVEL|FLOW_SDC|SCAN_CHAINS|TOP_SIGNAL_LAYER|PLACE_DENSITY|TIMING_DRIVEN|CLOCK_PERIOD_PS|RTL_FILES|CORR_DIR)=' | sort; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "stage: $(basename "$stamp" .stamp) took $((end - start)) s, exit $status, log $log"
if [ $status -ne 0 ]; then
  tail -n 20 "$log" >&2
  exit $status
fi
echo "$hash" > "$stamp"
