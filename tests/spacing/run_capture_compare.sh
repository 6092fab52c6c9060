#!/bin/bash
# ----------------------------------------------------------------------------
# run_capture_compare.sh: capture unit against its bank A inverted copy
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

name=capture-compare
fail() {
  echo "$name: $*" >&2
  echo "CAPTURE COMPARE FAIL"
  exit 1
}

# ---- Options ------------------------------------------------------------------
bad=0
seeds="1 2 3 4"
cycles=1000000
while [ $# -gt 0 ]; do
  case "$1" in
    --bad)    bad=1; shift ;;
    --seeds)  seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) fail "unknown option '$1'" ;;
  esac
done
[ -n "${SIM4_CMD:-}" ] || fail "SIM4_CMD is not set (see tools/checks.mk)"

# Reads are held two cycles apart, as the top sends them, or allowed back to
# back for the bad run.
gap=2
[ $bad -eq 1 ] && gap=1
work=build/ownchecks/capture_compare_gap$gap
rm -rf "$work"
mkdir -p "$work/rtl"

# ---- Copy with the parameter ------------------------------------------------------
fault=tests/faults/deep_top_lane2_bank_a_clock_inverted.patch
cp rtl/tiac_deep_lane_capture.sv rtl/tiac_deep_lane.sv rtl/tiac_deep_top.sv "$work/rtl/"
patch -s -p2 -d "$work/rtl" < <(tail -n +"$(grep -n -m 1 '^--- ' "$fault" | cut -d: -f1)" "$fault") \
  || fail "the fault $fault does not apply to the RTL"
grep -q 'BANK_A_CLOCK_INVERTED ? ~clk : clk' "$work/rtl/tiac_deep_lane_capture.sv" \
  || fail "the copy of the capture unit has no inverted bank A clock"

scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "no kit cell models"; }
{
  cat build/ownchecks/cells/cells.f
  echo tb/models/fakeram7_2048x39.sv
  echo rtl/tiac_sram_2048x39.sv
  echo rtl/tiac_clock_gate.sv
  echo "$work/rtl/tiac_deep_lane_capture.sv"
  echo tests/spacing/tiac_capture_compare_tb.sv
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/tiac_capture_compare_tb}

# ---- Runs ---------------------------------------------------------------------------
equal=0
apart=0
for seed in $seeds; do
  log="$work/seed$seed.log"
  # shellcheck disable=SC2086
  timeout 1800 $command +seed=$seed +cycles=$cycles +min_gap=$gap > "$log" 2>&1
  status=$?
  summary=$(grep '^COMPARE [0-9]' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$summary" ] || grep -qE 'COMPARE FAIL|%Error|\$error' "$log"; then
    echo "seed $seed: FAIL (exit $status), see $log"
    tail -n 5 "$log" | sed 's/^/  /'
    fail "seed $seed did not run to its end"
  fi
  echo "seed $seed: ${summary#COMPARE }"
  grep -m 1 '^COMPARE DIFFERENCE' "$log" | sed 's/^/  /'
  if [[ "$summary" =~ ,\ 0\ differences$ ]]; then
    equal=$((equal + 1))
  else
    apart=$((apart + 1))
  fi
done

runs=$(wc -w <<< "$seeds")
if [ $bad -eq 1 ]; then
  if [ $apart -eq "$runs" ]; then
    echo "CAPTURE COMPARE REFUSED BACK-TO-BACK READS (as it must)"
    exit 0
  fi
  echo "CAPTURE COMPARE MISSED BACK-TO-BACK READS ($apart of $runs runs differ)"
  exit 1
fi
if [ $equal -eq "$runs" ]; then
  echo "CAPTURE COMPARE PASS: no difference with reads two or more cycles apart"
  exit 0
fi
echo "CAPTURE COMPARE FAIL ($apart of $runs runs differ)"
exit 1
