#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/model"
threads=${MODEL_THREADS:-4}
mkdir -p "$work"

# TOOLS

if ! command -v rumur > /dev/null; then
  apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
fi
if ! command -v rumur > /dev/null; then
  echo "MODEL FAIL: rumur is not installed"
  exit 1
fi

# ONE RUN
# run MODEL VARIANT EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or text of the error that the variant must end on.
# A tag set before the call is added to the run's name.

unexpected=0

run() {
  local model=$1 variant=$2 expected=$3
  shift 3
  local name="${model}_${variant}${tag:-}"
  local source="$work/$name.m"

  sed "s/^  VARIANT : DESIGN;/  VARIANT : $variant;/" "$root/model/$model.m" > "$source"
  local setting
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*} : [0-9]*;/  ${setting%%=*} : ${setting#*=};/" "$source"
  done
  if ! grep -q "^  VARIANT : $variant;" "$source"; then
    echo "MODEL FAIL: $name could not be selected"
    unexpected=1
    return
  fi

  if ! rumur --quiet --colour off --deadlock-detection off --pack-state off --threads "$threads" \
         --output "$work/$name.c" "$source" \
     || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "MODEL FAIL: $name did not build"
    unexpected=1
    return
  fi

  local start=$SECONDS
  timeout 600 "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | tr -dc '0-9')
  local error
  error=$(grep -E 'Assertion failed|invariant .* failed' "$work/$name.log" | head -1 \
          | sed 's/^[[:space:]]*//')

  # counterexample, rules fired only
  sed -n '/error trace/,/End of the error trace/p' "$work/$name.log" \
    | grep -E '^(Startstate|Rule) ' > "$work/$name.trace"

  local verdict
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      verdict=pass
    else
      verdict=UNEXPECTED
    fi
  elif [ $status -eq 1 ] && [[ "$error" == *"$expected"* ]]; then
    verdict="fails as expected"
  else
    verdict=UNEXPECTED
  fi
  [ "$verdict" = UNEXPECTED ] && unexpected=1

  printf '%-48s %10s states %5ss  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
  if [ -n "$error" ]; then
    printf '%-48s %s\n' "" "$error"
  fi
  if [ $status -eq 124 ]; then
    printf '%-48s %s\n' "" "stopped after 600 s"
  fi
}

# LANE LINK AND MERGE

# The fault variants run with a top that never stalls and no parity errors,
# which shortens the search. The R6 variants need the parity errors.
quick="TOP_MAY_STALL=0 PARITY_ERRORS=0"

run lane_merge DESIGN pass
run lane_merge R1_ROOT_GATED_MARKERS "slice settled" $quick
run lane_merge R2_MARKER_ONLY_HEAD "slice settled" $quick
run lane_merge R2_MARKER_WINS_TIE "slice settled" $quick
run lane_merge R6_FREE_MARKERS "event sent into a slice in reset"
run lane_merge R6_MARKER_BIT_CREDITS "lane credits held" TOP_MAY_STALL=0
run lane_merge R7_UNQUALIFIED_POP "every hit sent is inside or taken" $quick
run lane_merge R7_GATED_LINK_CREDITS "link credits held" $quick
run lane_merge NODE_KEY_KEPT "a node key that a parent can use" $quick
run lane_merge SPEC_HOLD_ONLY "slice settled" $quick
run lane_merge SPEC_NO_OUT_VALID_TERM "link credits held" $quick
run lane_merge SPEC_TOP_KEY_FROM_MARKERS "slice settled" $quick
run lane_merge MARKER_AHEAD_OF_HITS "top received a key below an earlier event" $quick
run lane_merge OLD_EMPTY_SLICE_MARKERS pass

# A node below the root and a third lane, where a hit can wait below the root.
# One lane credit and keys 0 to 2 keep the run within five minutes.
deep="TREE_LEVELS=2 LANE_CREDITS=1 KEY_TOP=2 $quick"

tag=_two_levels run lane_merge DESIGN pass $deep
tag=_two_levels run lane_merge OLD_EMPTY_SLICE_MARKERS "quiet slice settled" $deep

# RULE COUNT PIPELINE

run count_pipeline DESIGN pass
# Every check of this model compares with the plain model, and with several
# threads the search may end on any of them first.
run count_pipeline R8_BACK_TO_BACK_ONLY "plain model"
run count_pipeline R8_WHOLE_WORD_WRITES "plain model"
run count_pipeline R8_CLEARS_NOT_COMPARED "plain model"
run count_pipeline SAME_EDGE_WRITE_MISSED "plain model"
run count_pipeline OLDEST_MATCH_WINS "plain model"
run count_pipeline R10_WRAPPING_COUNT "plain model"

if [ $unexpected -ne 0 ]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
