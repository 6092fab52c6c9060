#!/bin/bash
# ----------------------------------------------------------------------------
# xcheck.sh: four-state reset check of one level
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

level=${1:-}
source=${2:-}
bad=${3:-}
flow=build/flow

# The derivative's levels run the engine's benches with its own lane and
# capture model.
case "$level" in
  lane|top)           lane=tiac_lane;      capture=fakeram7_128x64;  defines="" ;;
  deep_lane|deep_top) lane=tiac_deep_lane; capture=fakeram7_2048x39; defines="+define+XCHECK_DEEP" ;;
  *) echo "xcheck: level must be lane, top, deep_lane or deep_top, not '$level'" >&2; exit 2 ;;
esac
case "$source" in
  rtl|synth|final) ;;
  *) echo "xcheck: source must be rtl, synth or final, not '$source'" >&2; exit 2 ;;
esac
case "$bad" in
  ""|noreset|xdata) ;;
  *) echo "xcheck: unknown fault '$bad'" >&2; exit 2 ;;
esac
if [ -z "${SIM4_CMD:-}" ]; then
  echo "xcheck: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

name=${level}_${source}${bad:+_$bad}
work=build/ownchecks/xcheck/$name
bench=tiac_${level#deep_}_xcheck_tb
capture_model=${CAPTURE_MODEL:-tb/models/$capture.sv}
mkdir -p "$work"
rm -f "$work"/run.log "$work"/record.txt

# ---- Sources ------------------------------------------------------------------
scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/tiac_$1.json"
}

case "$source" in
  rtl)   design=$(design_files "$level") || exit 1 ;;
  synth) design="$flow/$lane/synth.v"
         [ "tiac_$level" = $lane ] || design="$design $flow/tiac_$level/synth.v" ;;
  final) design="$flow/$lane/final.v"
         [ "tiac_$level" = $lane ] || design="$design $flow/tiac_$level/final.v" ;;
esac

for file in $design $capture_model; do
  if [ ! -s "$file" ]; then
    echo "xcheck $name: FAIL, $file is missing"
    exit 1
  fi
done

{
  cat build/ownchecks/cells/cells.f
  echo "$capture_model"
  echo tb/models/fakeram_32x46.sv
  for file in $design; do echo "$file"; done
  echo "tests/xcheck/$bench.sv"
} > "$work/files.f"

# ---- Run ----------------------------------------------------------------------
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/$bench}
command=$command${defines:+ $defines}
plusargs=""
[ -n "$bad" ] && plusargs="+bad=$bad"

start=$SECONDS
$command $plusargs > "$work/run.log" 2>&1
status=$?
seconds=$((SECONDS - start))

last=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$work/run.log"; then
  verdict=PASS
else
  verdict=FAIL
fi

# ---- Record -------------------------------------------------------------------
# Netlists older than an RTL file they were built from are named, because the
# check then speaks for an earlier design.
stale=""
if [ "$source" != rtl ]; then
  for file in $design; do
    for rtl in $(design_files "$level"); do
      [ "$rtl" -nt "$file" ] && stale="$stale $file (older than $rtl)" && break
    done
  done
fi

{
  echo "check      four-state reset check, $level, $source${bad:+, faulty stimulus $bad}"
  echo "bench      tests/xcheck/$bench.sv"
  echo "command    $command $plusargs"
  echo "status     $status in $seconds s"
  echo "verdict    $verdict"
  echo
  echo "inputs"
  for file in $design; do
    printf '  %-40s %s\n' "$file" "$(md5sum < "$file" | cut -c1-12)"
  done
  [ -n "$stale" ] && echo "  stale:$stale"
  echo
  echo "ran"
  grep -E '^(NOTE|FAULTS|XCHECK FAIL)' "$work/run.log" | sed 's/^/  /'
  echo
  echo "not checked"
  echo "  scan mode, cycles before reset release, data outputs while their valid is low,"
  echo "  reset of one domain alone, and responses other than those read above."
  [ "tiac_$level" = $lane ] || echo "  cfg_out while both domains are in reset (not specified)."
  [ "$source" = rtl ] || echo "  cell delays (zero-delay cells, timing blocks off)."
} > "$work/record.txt"

echo "xcheck $name: $verdict ($seconds s), record in $work/record.txt"
grep -E '^(XCHECK FAIL|FAULTS)' "$work/run.log" | head -12 | sed 's/^/  /'
[ $verdict = PASS ]
