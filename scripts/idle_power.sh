#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# SETTINGS
# LEVEL=mrg_slice judges one slice on its own bench, LEVEL=mrg_top the whole
# design (the top's cells and four slices) on the top bench.
level=${LEVEL:-mrg_slice}
out=${OUT:-build/own_checks/idle_power/$level}
slice_odb=${SLICE_ODB:-build/mrg_slice/final.odb}
slice_netlist=${SLICE_NETLIST:-build/mrg_slice/final.v}
slice_spef=${SLICE_SPEF:-build/mrg_slice/final.spef}
top_odb=${TOP_ODB:-build/mrg_top/final.odb}
top_netlist=${TOP_NETLIST:-build/mrg_top/final.v}
top_spef=${TOP_SPEF:-build/mrg_top/final.spef}
limit=15

platform_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "idle power $level: FAILED, $*"
  exit 1
}

case $level in
  mrg_slice)
    inputs="$slice_odb $slice_netlist"
    parasitics=$slice_spef
    netlists=$slice_netlist
    expected_scopes=1
    # Verilator 5.046 on PATH stops with an internal error (V3Localize) when
    # it traces the slice bench, and the Debian build in /usr/bin does not.
    verilator=/usr/bin/verilator
    window_names="workload_start_ns workload_end_ns idle_start_ns idle_end_ns"
    ;;
  mrg_top)
    inputs="$slice_odb $slice_netlist $top_odb $top_netlist"
    parasitics="$slice_spef $top_spef"
    netlists="$top_netlist $slice_netlist"
    expected_scopes=5
    # The Debian build of Verilator cannot elaborate the top bench's model
    # (V3Scope), so this one takes the Verilator on PATH.
    verilator=verilator
    window_names="load_start_ns load_end_ns idle_start_ns idle_end_ns"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in $inputs; do
  [ -s "$file" ] || fail "no file $file"
done
for spef in $parasitics; do
  [ "$spef" = estimate ] || [ -s "$spef" ] || fail "no parasitics $spef"
done
command -v "$verilator" > /dev/null || fail "no $verilator"
mkdir -p "$out"

# CELL MODELS
# Cells are modelled from the typical Liberty functions, with no delay. The
# clock gate comes from its own model, and taps, fill and decap are empty.
{
  for flavour in LVT RVT SLVT; do
    for group in AO_${flavour}_TT_nldm_211120.lib.gz OA_${flavour}_TT_nldm_211120.lib.gz \
      INVBUF_${flavour}_TT_nldm_220122.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $platform_dir/lib/NLDM/asap7sc7p5t_$group"
    done
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"
for flavour in L R SL; do
  for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_$flavour; endmodule"
  done
done > "$out/physical.v"

# BENCH ON THE NETLIST
bench=$(python3 -c "import json; print(json.load(open('designs/$level.json'))['bench']['top'])")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('designs/$level.json'))['clocks'][0]['period_ns'])")
libraries=""
for file in $out/cells.v $out/physical.v tb/cells/ICGx2_ASAP7_75t_L.v $(printf "%s\n" $bench_files | grep "^tb/macros/"); do
  libraries="$libraries -v $file"
done
sources="$netlists $(printf "%s\n" $bench_files | grep -v "^tb/macros/") tb/mrg_activity_window.sv"
start=$(date +%s)
"$verilator" --binary --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style \
  +define+BENCH=$bench --Mdir "$out/obj" -o sim -j 4 --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $libraries $sources > "$out/build.log" 2>&1 \
  || fail "netlist simulation build, see $out/build.log"
echo "idle power $level: netlist simulation built in $(( $(date +%s) - start )) s"

# ACTIVITY
# Each run goes once to find its window, then again to trace it. Their
# plusargs are the bench's workload and idle runs, as the design lists them.
activities=""
set -- $window_names
for scenario in workload idle; do
  plusargs=$(python3 -c "import json; print([p for p in json.load(open('designs/$level.json'))['bench']['plusargs'] if '+test=$scenario' in p.split()][0])") \
    || fail "no $scenario run in designs/$level.json"
  log="$out/$scenario.log"
  "$out/obj/sim" $plusargs +period_ns=$period > "$log" 2>&1
  grep -q "^BENCH PASS$" "$log" || fail "the $scenario run did not pass on the netlist, see $log"
  from=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  to=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  [[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ ]] || fail "no window $1 to $2 in $log"
  shift 2

  vcd="$out/$scenario.vcd"
  "$out/obj/sim" $plusargs +period_ns=$period +activity_file=$vcd +from_ns=$from +to_ns=$to > "$out/$scenario.trace.log" 2>&1
  grep -q "^ACTIVITY WINDOW" "$out/$scenario.trace.log" && [ -s "$vcd" ] || fail "no trace of the $scenario window"

  # OpenSTA's reader stops on the values of real variables (stoll). The
  # bench's reals (periods, phases, the window) are no design nets, so they
  # are taken out of the trace.
  grep -v '^r\|\$var real ' "$vcd" > "$vcd.design" && mv "$vcd.design" "$vcd" || fail "no design trace of the $scenario window"
  echo "idle power $level: $scenario window $from to $to ns ($plusargs)"
  activities="$activities $scenario $vcd"
done

# POWER
# One session for each database. The top's slices are macros there, so their
# cells are judged in the slice's session, once for each instance.
sessions="slice"
slice_scopes="$bench/dut"
if [ "$level" = mrg_top ]; then
  sessions="slice top"
  slice_scopes="$bench/dut/u_slice0 $bench/dut/u_slice1 $bench/dut/u_slice2 $bench/dut/u_slice3"
fi
declare -A session_pid
for session in $sessions; do
  if [ "$session" = slice ]; then
    settings=(ODB=$slice_odb SPEF=$slice_spef SDC=constraints/mrg_slice_func.sdc MACROS=fakeregfile_128x64 "SCOPES=$slice_scopes")
  else
    settings=(ODB=$top_odb SPEF=$top_spef SDC=constraints/mrg_top_func.sdc "MACROS=fakeregfile_128x64 fakeram_256x64 fakeram7_2048x39" "SCOPES=$bench/dut")
  fi
  env "${settings[@]}" "ACTIVITIES=$activities" openroad -no_init -threads 2 -exit scripts/idle_power.tcl \
    > "$out/power_$session.log" 2>&1 &
  session_pid[$session]=$!
done
for session in $sessions; do
  wait "${session_pid[$session]}" && grep -q "^POWER " "$out/power_$session.log" \
    || fail "power session $session, see $out/power_$session.log"
  grep "^POWER \|^parasitics" "$out/power_$session.log"
done

# VERDICT
scopes=$(for session in $sessions; do cat "$out/power_$session.log"; done | awk '/^POWER / && $3 == "workload"' | wc -l)
[ "$scopes" -eq "$expected_scopes" ] || fail "$scopes scopes of $expected_scopes have a workload figure"
for session in $sessions; do cat "$out/power_$session.log"; done | awk -v limit=$limit -v level=$level '
  /^POWER / { power[$3] += $4; count[$3]++ }
  END {
    if (count["workload"] != count["idle"] || power["workload"] <= 0) { print "idle power " level ": FAILED, figures missing"; exit 1 }
    share = 100.0 * power["idle"] / power["workload"]
    printf "idle power %s: standard cells %.3f mW idle, %.3f mW full load, %.2f%% (limit %d%%)\n", level, power["idle"], power["workload"], share, limit
    if (share > limit) { print "idle power " level ": FAILED"; exit 1 }
    print "idle power " level ": passed"
  }'
