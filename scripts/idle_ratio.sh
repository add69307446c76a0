#!/usr/bin/env bash
set -uo pipefail

bench=$1
work=$2
windows=${3:-}
mkdir -p "$work"

fail() {
  echo "FAIL: $1"
  echo "IDLE RATIO FAIL"
  exit 1
}

# WINDOWS
# The workload run on the netlist prints its windows, unless a file gives them.
if [ -z "$windows" ]; then
  windows=$work/workload.log
  "$bench" +test=workload +period_ns=8.333 >"$windows" 2>&1 || fail "the workload run on the netlist crashed ($windows)"
  grep -q "^BENCH PASS" "$windows" || fail "the workload run on the netlist did not pass ($windows)"
  grep -q "BENCH FAIL" "$windows" && fail "the workload run on the netlist failed ($windows)"
  echo "workload on the netlist: BENCH PASS"
fi
[ -f "$windows" ] || fail "window file $windows is missing"

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$windows"
}
seq_start=$(figure seq_start_ns)
seq_end=$(figure seq_end_ns)
wfi_start=$(figure wfi_start_ns)
wfi_end=$(figure wfi_end_ns)
for value in "$seq_start" "$seq_end" "$wfi_start" "$wfi_end"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$windows lacks one of the four window figures"
done
awk -v a="$seq_start" -v b="$seq_end" -v c="$wfi_start" -v d="$wfi_end" 'BEGIN { exit !(b > a && d > c) }' \
  || fail "a window in $windows ends before it starts"
echo "sequential window $seq_start to $seq_end ns, WFI window $wfi_start to $wfi_end ns"

# ACTIVITY
for window in sequential wfi; do
  if [ "$window" = sequential ]; then
    from=$seq_start
    to=$seq_end
  else
    from=$wfi_start
    to=$wfi_end
  fi
  rm -f "$work/$window.vcd" "$work/$window.dump.vcd"
  "$bench" +test=workload +period_ns=8.333 +activity_from_ns="$from" +activity_to_ns="$to" \
    +activity_file="$work/$window.dump.vcd" >"$work/$window.log" 2>&1
  grep -q "^ACTIVITY WINDOW" "$work/$window.log" && [ -s "$work/$window.dump.vcd" ] \
    || fail "no activity was dumped for the $window window ($work/$window.log)"

  # OpenSTA's VCD reader takes an identifier that begins with '#' for a time
  # stamp, and so stops (stoll) on a real value change with such an
  # identifier. Reals belong to the bench alone, so they are dropped.
  awk '!/^[ \t]*\$var real / && !/^r/' "$work/$window.dump.vcd" >"$work/$window.vcd" \
    && [ -s "$work/$window.vcd" ] || fail "the $window window's dump could not be filtered"
  rm -f "$work/$window.dump.vcd"
done

# POWER
# One session for each corner. The bar is judged at IDLE_JUDGED_CORNER (the
# specification's slow corner); the other corners are printed for
# information. A corner whose session fails fails the check. Each corner
# reads its own SPEF: POWER_SPEF (nominal RC) at typical, and beside it the
# flow's FILE_slow.spef and FILE_fast.spef, whose capacitance the closure
# stage scales by 1.12 and 0.88 as sign-off does. POWER_SPEF=none names a
# working database, which every corner extracts or estimates at nominal RC.
judged=${IDLE_JUDGED_CORNER:-slow_1p08V_125C}
spef=${POWER_SPEF:?}
failures=0
for entry in "slow_1p08V_125C:SLOW_LIB_FILES:_slow" "typ_1p20V_25C:TYP_LIB_FILES:" "fast_1p32V_m40C:FAST_LIB_FILES:_fast"; do
  IFS=: read -r corner variable suffix <<<"$entry"
  libs=${!variable:-}
  corner_spef=none
  [ "$spef" != none ] && corner_spef=${spef%.spef}$suffix.spef
  POWER_CORNER=$corner POWER_LIB_FILES=$libs POWER_SPEF=$corner_spef \
  POWER_SEQ_VCD=$work/sequential.vcd POWER_WFI_VCD=$work/wfi.vcd \
    openroad -exit -no_init -threads "${CHECK_THREADS:-4}" -log "$work/power_$corner.log" scripts/idle_power.tcl >/dev/null
  status=$?
  grep "^$corner: \|^FAIL\|^note" "$work/power_$corner.log"
  if [ $status -ne 0 ] || ! tail -1 "$work/power_$corner.log" | grep -q "^CORNER DONE $corner$"; then
    echo "FAIL: the power analysis at $corner stopped ($work/power_$corner.log)"
    failures=$((failures + 1))
  fi
done

# RATIO
# Figures come from the corners' logs; a figure that cannot be read fails.
figure_of() {
  awk -v corner="$1" -v name="$2" '$1 == "FIGURE" && $2 == corner && $3 == name { value = $4 } END { print value }' \
    "$work/power_$1.log" 2>/dev/null
}
echo "standard-cell power, WFI against sequential window:"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  ratio=$(figure_of "$corner" idle_ratio_pct)
  role=information
  [ "$corner" = "$judged" ] && role=judged
  if [[ $ratio =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "  $corner ($role): $ratio% (WFI $(figure_of "$corner" wfi_cells_uw) uW, of which leakage $(figure_of "$corner" wfi_cells_leakage_uw);" \
      "sequential $(figure_of "$corner" sequential_cells_uw) uW, of which leakage $(figure_of "$corner" sequential_cells_leakage_uw))"
  else
    echo "  $corner ($role): no figure"
    [ "$corner" = "$judged" ] && failures=$((failures + 1))
  fi
done
ratio=$(figure_of "$judged" idle_ratio_pct)
limit=${IDLE_RATIO_MAX_PCT:?}
if [[ $ratio =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FIGURE idle_ratio_pct $ratio"
  if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r > l) }'; then
    echo "FAIL: idle power is $ratio% of the sequential window at $judged, limit $limit%"
    failures=$((failures + 1))
  else
    echo "pass: idle power is $ratio% of the sequential window at $judged, limit $limit%"
  fi
else
  echo "FAIL: no idle ratio was measured at $judged"
  failures=$((failures + 1))
fi
if [ $failures -gt 0 ]; then
  echo "IDLE RATIO FAIL"
  exit 1
fi
echo "IDLE RATIO PASS"
