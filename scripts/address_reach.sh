#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/reach}
registers=${2:-scripts/address_reach_registers.txt}

fail() {
  echo "ADDRESS REACH FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator verilator_coverage python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$registers" ] || fail "register list $registers is missing"

# BENCH DESCRIPTION
read_design() {
  python3 -c "import json; design = json.load(open('design.json')); bench = design['bench']; $1"
}

top=$(read_design 'print(bench["top"])') || fail "design.json names no bench top"
timescale=$(read_design 'print(bench.get("timescale") or "1ns/1ps")') || fail "design.json cannot be read"
sources=$(read_design 'print(" ".join(design["files"] + bench["files"]))') || fail "design.json lists no sources"
includes=$(read_design 'print(" ".join("-I" + path for path in design["inc"] + bench["inc"]))') \
  || fail "design.json lists no include folders"
macros=$(read_design 'print(" ".join(design["macros"]))') || fail "design.json lists no macros"
period=$(read_design 'print(design["clocks"][0]["period_ns"])') || fail "design.json gives no clock period"
plusargs=$(read_design 'print("\n".join(bench["plusargs"]))') || fail "design.json lists no bench runs"
[ -n "$plusargs" ] || fail "design.json lists no bench runs"

# MODELS
# The kit's SRAM models are read where the kit keeps them. The clock gate cell
# takes the project's model, as in the reset and scan checks.
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $macros; do
  models+=("$sram_models/$macro.v")
done
models+=(scripts/clock_gate_model.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model is missing"
done

# BUILD
# Verilator leaves out any array wider than 256 bits by default, which drops
# the branch trace table. A limit of 2048 takes it in and still leaves out the
# kit's memory arrays.
mkdir -p "$build"
verilator --version
start=$(date +%s)
verilator --binary --timing --coverage-toggle --coverage-max-width 2048 -j 4 \
  --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module "$top" --Mdir "$build/obj" -o bench \
  $includes "${models[@]}" $sources >"$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "the bench did not build (see $build/build.log)"; }
echo "bench built in $(( $(date +%s) - start )) s"

# RUNS
# Old coverage files are removed first, so that a run that writes none is
# caught. Verilator's own messages begin with "- " and follow the bench's
# last line.
run_seconds=${REACH_RUN_SECONDS:-60}
rm -rf "$build/runs"
mkdir -p "$build/runs"
coverage_files=()
while IFS= read -r arguments; do
  name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
  log=$build/runs/$name.log
  coverage=$build/runs/$name.dat
  timeout "$run_seconds" "$build/obj/bench" +verilator+seed+1 "+verilator+coverage+file+$coverage" \
    $arguments "+period_ns=$period" >"$log" 2>&1
  status=$?
  [ "$status" -ne 124 ] || fail "run $name timed out after $run_seconds s (see $log)"
  [ "$status" -eq 0 ] || fail "run $name exited with status $status (see $log)"
  ! grep -q "BENCH FAIL" "$log" || fail "run $name: $(grep -m 1 "BENCH FAIL" "$log")"
  last=$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || fail "run $name ended with '$last', not BENCH PASS (see $log)"
  [ -s "$coverage" ] || fail "run $name wrote no coverage file $coverage"
  coverage_files+=("$coverage")
  echo "run $name: BENCH PASS"
done <<<"$plusargs"

# MERGE
merged=$build/merged.dat
rm -f "$merged"
verilator_coverage --write "$merged" "${coverage_files[@]}" >"$build/merge.log" 2>&1 \
  || { cat "$build/merge.log"; fail "verilator_coverage could not merge the runs"; }
[ -s "$merged" ] || fail "verilator_coverage wrote no $merged"
echo "${#coverage_files[@]} runs merged into $merged"

# TABLE
python3 scripts/address_reach.py "$registers" "$merged" >"$build/table.txt"
status=$?
cat "$build/table.txt"
[ "$status" -eq 0 ] || exit 1
echo "ADDRESS REACH MEASURED over ${#coverage_files[@]} runs, table in $build/table.txt"
