#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:?usage: scan_shift.sh mrg_slice|mrg_top|broken}
out=build/scan_shift
jobs=${SCAN_JOBS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

slice_db=${SCAN_SLICE_DB:-build/mrg_slice/final.odb}
slice_chains=${SCAN_SLICE_CHAINS:-build/mrg_slice/scan_chains.txt}
top_db=${SCAN_TOP_DB:-build/mrg_top/final.odb}
top_chains=${SCAN_TOP_CHAINS:-build/mrg_top/scan_chains.txt}
if [ -n "${SCAN_DB:-}" ]; then
  case $mode in
    mrg_top) top_db=$SCAN_DB ;;
    *) slice_db=$SCAN_DB ;;
  esac
fi

for tool in openroad verilator; do
  if ! command -v $tool > /dev/null; then
    echo "scan shift: $tool not found"
    exit 1
  fi
done

# Netlist, cell models and chain tables of one level.
# $1 folder, $2 database, $3 chain list, $4 data of the block inside
prepare() {
  local folder=$1
  local begin=$SECONDS
  for input in "$2" "$3" ${4:+"$4"}; do
    if [ ! -f "$input" ]; then
      echo "scan shift: $input is missing"
      return 1
    fi
  done
  mkdir -p "$folder"
  rm -f "$folder"/{netlist.v,cells.v,models.f,chains.svh,chains.tcl}
  if ! SCAN_DB=$2 SCAN_CHAINS=$3 BLOCK_DATA=${4:-} OUTPUT=$folder \
      openroad -no_init -threads 1 -exit scripts/scan_shift.tcl > "$folder/prepare.log" 2>&1; then
    tail -n 5 "$folder/prepare.log"
    echo "scan shift: chains of $2 not read, see $folder/prepare.log"
    return 1
  fi
  grep -E '^(chain |mrg_)' "$folder/prepare.log" | sed 's/^/  /'
  echo "  $2 read in $((SECONDS - begin)) s"
}

# Verilate and run the testbench. Prints the chain lines and leaves the
# result line in $folder/result.
# $1 folder, $2 tables folder, $3 level define, then the netlists
simulate() {
  local folder=$1
  local tables=$2
  local define=$3
  shift 3
  local begin=$SECONDS
  mkdir -p "$folder"
  rm -rf "$folder/obj" "$folder/result"
  if ! verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique $define --top-module mrg_scan_tb -I"$tables" -Mdir "$folder/obj" \
      "$tables/cells.v" tb/scan/scan_cells.v $(cat "$tables/models.f") "$@" tb/scan/mrg_scan_tb.sv \
      > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "scan shift: build failed, see $folder/build.log"
    return 1
  fi
  local built=$SECONDS
  "$folder/obj/Vmrg_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$folder/sim.log" 2>&1
  local status=$?
  grep -E '^chain [0-9]+ (position|sample)' "$folder/sim.log" | head -n 5 | sed 's/^/  /'
  grep -E '^chain [0-9]+:' "$folder/sim.log" | sed 's/^/  /'
  grep -E '^SCAN SHIFT (PASS|FAIL)' "$folder/sim.log" > "$folder/result"
  echo "  built in $((built - begin)) s, simulated in $((SECONDS - built)) s"
  if [ $status -ne 0 ] || [ "$(wc -l < "$folder/result")" -ne 1 ]; then
    echo "scan shift: simulation ended without a result, see $folder/sim.log"
    return 1
  fi
  cat "$folder/result"
}

passed() {
  grep -q '^SCAN SHIFT PASS ' "$1/result"
}

failed() {
  grep -q '^SCAN SHIFT FAIL ' "$1/result"
}

# Name of an instance as the netlist writes it.
netlist_name() {
  local name=${1//\\/}
  if [[ $name =~ ^[A-Za-z_][A-Za-z0-9_$]*$ ]]; then
    echo "$name"
  else
    echo "\\$name"
  fi
}

# Flop NUMBER (from 1) of the first chain in a chain list.
listed_flop() {
  awk -v number="$2" '/^chain / { if (seen++) exit; next } /^  / && ++count == number { print $1; exit }' "$1"
}

case $mode in
  mrg_slice)
    echo "scan shift mrg_slice"
    prepare $out/mrg_slice "$slice_db" "$slice_chains" || exit 1
    simulate $out/mrg_slice $out/mrg_slice "" $out/mrg_slice/netlist.v || exit 1
    passed $out/mrg_slice
    ;;

  mrg_top)
    echo "scan shift mrg_top, with mrg_slice from $slice_db"
    prepare $out/mrg_top/mrg_slice "$slice_db" "$slice_chains" || exit 1
    prepare $out/mrg_top "$top_db" "$top_chains" $out/mrg_top/mrg_slice/chains.tcl || exit 1
    simulate $out/mrg_top $out/mrg_top -DMRG_TOP $out/mrg_top/mrg_slice/netlist.v $out/mrg_top/netlist.v || exit 1
    passed $out/mrg_top
    ;;

  broken)
    # BAD INPUTS
    # Two copies of the slice netlist, each with one fault on the first
    # listed chain: the middle flop's scan input cut, and two flops of the
    # same cell swapped by name. A swap keeps scan_out intact, so only the
    # check of every flop's state can find it. Each run must fail.
    echo "scan shift on broken copies of the mrg_slice netlist"
    tables=$out/broken
    prepare $tables "$slice_db" "$slice_chains" || exit 1
    length=$(awk '/^chain / { print $3; exit }' "$slice_chains")
    cut=$(netlist_name "$(listed_flop "$slice_chains" $((length / 2)))")
    first=$(netlist_name "$(listed_flop "$slice_chains" $((length / 4)))")
    second=$(netlist_name "$(listed_flop "$slice_chains" $((3 * length / 4)))")

    first_master=$(FLOP="$first" awk '$2 == ENVIRON["FLOP"] { print $1; exit }' $tables/netlist.v)
    second_master=$(FLOP="$second" awk '$2 == ENVIRON["FLOP"] { print $1; exit }' $tables/netlist.v)
    if [ -z "$first_master" ] || [ "$first_master" != "$second_master" ]; then
      echo "scan shift: $first and $second are not of one cell"
      exit 1
    fi

    # Names go through the environment, because awk -v would read their
    # backslashes as escapes.
    FLOP="$cut" awk '
      $2 == ENVIRON["FLOP"] { inside = 1 }
      inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); cut = 1 }
      inside && /;$/ { inside = 0 }
      { print }
      END { if (!cut) exit 1 }' $tables/netlist.v > $tables/netlist_cut.v || { echo "scan shift: $cut not cut"; exit 1; }
    FIRST="$first" SECOND="$second" awk '
      function rename(line, old, new,   at) {
        at = index(line, " " old " ")
        return substr(line, 1, at) new substr(line, at + 1 + length(old))
      }
      $2 == ENVIRON["FIRST"] { $0 = rename($0, ENVIRON["FIRST"], ENVIRON["SECOND"]); swapped++; print; next }
      $2 == ENVIRON["SECOND"] { $0 = rename($0, ENVIRON["SECOND"], ENVIRON["FIRST"]); swapped++ }
      { print }
      END { if (swapped != 2) exit 1 }' $tables/netlist.v > $tables/netlist_swap.v || { echo "scan shift: $first and $second not swapped"; exit 1; }

    status=0
    echo "cut: scan input of $cut left open"
    simulate $out/broken/cut $tables "" $tables/netlist_cut.v || status=1
    if ! failed $out/broken/cut; then
      echo "scan shift: the cut chain was not caught"
      status=1
    fi
    echo "swap: $first and $second exchanged"
    simulate $out/broken/swap $tables "" $tables/netlist_swap.v || status=1
    if ! failed $out/broken/swap; then
      echo "scan shift: the swapped flops were not caught"
      status=1
    fi
    [ $status -eq 0 ] && echo "scan shift: both broken netlists failed, as they must"
    exit $status
    ;;

  *)
    echo "scan shift: unknown mode $mode"
    exit 1
    ;;
esac
