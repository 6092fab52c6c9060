#!/bin/bash
# ----------------------------------------------------------------------------
# run_capture_locator.sh: top bench capture runs with a strict record locator
# ----------------------------------------------------------------------------
# Usage: run_capture_locator.sh [--bad | --locked]
# The top bench finds a new record by the one adc cycle whose raw pairs
# match capture word 0 of every lane. On the clamp edge stream, every third
# cycle carries the same word 0, so a record that starts on such a cycle
# matches many cycles, and the bench takes the first. This check runs the
# bench's capture runs at the core_clk period of designs/tiac_top.json with
# a copy of the bench whose locator matches words 0 to 2 and requires one
# match (tests/capture_locator/locator.patch). Every run must end in BENCH
# PASS.
#
# --bad runs the first capture run with bit 12 of every captured raw pair
# inverted in a copy of the capture RTL, and passes only if it is refused.
# --locked runs the bench as released on the same runs and reports them.
#
# SIM4_CMD holds the simulator's command. Kept in
# build/ownchecks/capture_locator[_bad|_locked]/.
set -u
cd "$(dirname "$0")/../.."
if [ -z "${SIM4_CMD:-}" ]; then
  echo "capture-locator: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

mode=${1:-}
case "$mode" in
  ""|--bad|--locked) ;;
  *) echo "capture-locator: unknown option '$mode'" >&2; exit 2 ;;
esac

work=build/ownchecks/capture_locator
[ -n "$mode" ] && work=${work}_${mode#--}
mkdir -p "$work"
rm -f "$work"/*.log

# ---- Sources ------------------------------------------------------------------
read_design() {
  python3 -c 'import json, sys
d = json.load(open("designs/tiac_top.json"))
if sys.argv[1] == "files": print(" ".join(d["files"]))
elif sys.argv[1] == "bench": print(" ".join(d["bench"]["files"]))
elif sys.argv[1] == "period": print(d["clocks"][0]["period_ns"])
else: print("\n".join(r for r in d["bench"]["plusargs"] if "test=capture" in r))' "$1"
}
rtl=$(read_design files) || exit 1
bench=$(read_design bench) || exit 1
period=$(read_design period) || exit 1
mapfile -t runs < <(read_design runs)
[ ${#runs[@]} -gt 0 ] || { echo "capture-locator: no capture run in designs/tiac_top.json"; exit 1; }

scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }

if [ "$mode" != "--locked" ]; then
  patch -s -o - tb/tiac_top_tb.sv < tests/capture_locator/locator.patch > "$work/tiac_top_tb.sv" \
    || { echo "capture-locator: the locator patch does not apply"; exit 1; }
  bench=${bench/tb\/tiac_top_tb.sv/$work/tiac_top_tb.sv}
fi

if [ "$mode" = "--bad" ]; then
  sed 's/corr_data, raw_pair};/corr_data, raw_pair ^ 24'"'"'h001000};/' rtl/tiac_lane_capture.sv > "$work/tiac_lane_capture.sv"
  if cmp -s rtl/tiac_lane_capture.sv "$work/tiac_lane_capture.sv"; then
    echo "capture-locator: the capture word was not found"; exit 1
  fi
  rtl=${rtl/rtl\/tiac_lane_capture.sv/$work/tiac_lane_capture.sv}
  runs=("${runs[0]}")
fi

# ---- Files --------------------------------------------------------------------
{
  cat build/ownchecks/cells/cells.f
  for file in $rtl $bench; do echo "$file"; done
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/tiac_top_tb}

# ---- Runs ---------------------------------------------------------------------
passed=0
for args in "${runs[@]}"; do
  name=$(echo "$args +period_ns=$period" | sed "s/^+//; s/ +/,/g")
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout 600 $command $args +period_ns=$period > "$log" 2>&1
  last=$(grep -E '^BENCH ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, see $log"
    grep -m 2 -E 'MISMATCH|matches' "$log" | sed 's/^/  /'
  fi
done

case "$mode" in
  --bad)
    if [ $passed -eq 0 ]; then echo "CAPTURE LOCATOR REFUSED THE FAULTY RECORD (as it must)"; exit 0; fi
    echo "CAPTURE LOCATOR MISSED THE FAULTY RECORD"; exit 1 ;;
  --locked)
    echo "LOCKED BENCH: $passed of ${#runs[@]} capture runs pass at $period ns"; exit 0 ;;
esac
if [ $passed -eq ${#runs[@]} ]; then
  echo "CAPTURE LOCATOR PASS"
  exit 0
fi
echo "CAPTURE LOCATOR FAIL"
exit 1
