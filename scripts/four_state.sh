#!/usr/bin/env bash
# Four-state (Icarus) reset check of each level, and the same run on the bad
# input (no core reset), which must fail.
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
status=0

for level in mrg_slice mrg_top; do
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")
  models="tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_2048x39.v tb/cells/ICGx2_ASAP7_75t_L.v"
  if ! iverilog -g2012 -o "$out/$level.vvp" -s "${level}_x" $files $models "tests/four_state/${level}_x.sv" > "$out/$level.build.log" 2>&1; then
    echo "four-state $level: build failed, see $out/$level.build.log"
    status=1
    continue
  fi

  vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
  if grep -q "^FOUR STATE PASS $level$" "$out/$level.log"; then
    echo "four-state $level: passed"
  else
    echo "four-state $level: FAILED"
    tail -n 5 "$out/$level.log"
    status=1
  fi

  vvp -n "$out/$level.vvp" +no_core_reset > "$out/$level.bad.log" 2>&1
  if grep -q "^FOUR STATE FAIL $level" "$out/$level.bad.log"; then
    echo "four-state $level: bad input (no core reset) failed as it must"
  else
    echo "four-state $level: bad input (no core reset) was not caught"
    status=1
  fi
done

exit $status
