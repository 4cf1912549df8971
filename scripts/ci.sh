#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    Checks run on every landing
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
CHANNEL_PLACED=build/ci_channel/results/ihp-sg13g2/pxi_channel/base/3_place.odb
TOP_SYNTH=build/ci_top/results/ihp-sg13g2/pxi_top/base/1_2_yosys.v
rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# Run one step, log it, and count its outcome
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), log $OUT/$name.log"
    tail -n 15 "$OUT/$name.log"
  fi
}

# ------------------------------------------------------------------
# Function: both levels' benches, coverage and mutants
# ------------------------------------------------------------------

# The partition is tested where it stands, by the top's bench, so its run
# builds the same bench with its own mutant draw.
( signoff run signoff/pxi_top.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out "$OUT/top_function" > "$OUT/top_function.run" 2>&1
  echo $? > "$OUT/top_function.status" ) &
top_job=$!

step channel_function signoff run signoff/pxi_channel.toml \
  --only lock,design,bench,coverage,mutants -j 3 --out "$OUT/channel_function"

# ------------------------------------------------------------------
# Flow: partition through placement, top through synthesis
# ------------------------------------------------------------------

step channel_flow make --no-print-directory ci-channel
step channel_early signoff run signoff/pxi_channel.toml --early "$CHANNEL_PLACED" \
  --out "$OUT/channel_early"
step top_early make --no-print-directory ci-top

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------

step read_latency scripts/read_latency.sh
step withdrawn_macro "${PYTHON_EXE:-python3}" scripts/check_withdrawn_macro.py \
  build/ci_channel/results build/ci_top/results
step interface python3 scripts/interface_check.py --jobs 2 --work "$OUT/interface"

wait "$top_job"
cp "$OUT/top_function.run" "$OUT/top_function.log"
if [ "$(cat "$OUT/top_function.status" 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "PASS  top_function"
else
  failed=$((failed + 1))
  failures+=("top_function")
  echo "FAIL  top_function, log $OUT/top_function.log"
  tail -n 15 "$OUT/top_function.log"
fi

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
