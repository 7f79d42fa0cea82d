#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/own_checks/latency}
limit=24

# With the result queue empty and result_ready high, a result leaves exactly
# two cycles after its bank write (bank read on the next edge, output register
# on the one after), so the bench's lane-to-result figure less 2 is the bank
# write's latency.
bank_to_result=2

# BENCH RUN
# LOG names a latency run's output that is already there, else the bench is
# run here as sign-off runs it.
log=${LOG:-}
if [ -z "$log" ]; then
  mkdir -p "$out"
  if ! signoff run signoff/mrg_top.toml --only bench -j 4 --out "$out/mrg_top" > "$out/bench.log" 2>&1; then
    echo "latency: FAILED, the top bench did not pass (see $out/bench.log)"
    exit 1
  fi
  log="$out/mrg_top/bench/run.test=latency.log"
fi
if [ ! -s "$log" ]; then
  echo "latency: FAILED, no latency run output at $log"
  exit 1
fi

# FIGURE
if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
  echo "latency: FAILED, the latency run in $log did not pass"
  exit 1
fi
figures=$(grep -c "^FIGURE lane_latency_cycles " "$log")
if [ "$figures" -ne 1 ]; then
  echo "latency: FAILED, $figures lines of FIGURE lane_latency_cycles in $log"
  exit 1
fi
result=$(awk '/^FIGURE lane_latency_cycles /{print $3}' "$log")
if ! [[ "$result" =~ ^[0-9]+$ ]]; then
  echo "latency: FAILED, unreadable figure '$result' in $log"
  exit 1
fi
bank=$((result - bank_to_result))

echo "latency: worst lane port to result_event $result cycles, to the bank write $bank cycles (limit $limit)"
if [ "$bank" -gt "$limit" ]; then
  echo "latency: FAILED, $bank cycles is over $limit"
  exit 1
fi
echo "latency: passed"
