#!/bin/bash
# ----------------------------------------------------------------------------
# run_lockstep.sh: lane RTL against the base release's lane RTL
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

name=lane-lockstep
verdict="LANE LOCKSTEP"

fail() {
  echo "$name: $*" >&2
  echo "$verdict FAIL"
  exit 1
}

# ---- Options ------------------------------------------------------------------
lane=tiac_lane
base=""
rtl=rtl
models=tb/models
fault=""
port=""
seeds="1 2"
cycles=40000
while [ $# -gt 0 ]; do
  case "$1" in
    --lane)   lane=$2; shift 2 ;;
    --base)   base=$2; shift 2 ;;
    --rtl)    rtl=$2; shift 2 ;;
    --models) models=$2; shift 2 ;;
    --fault)  fault=$2; shift 2 ;;
    --port)   port=$2; shift 2 ;;
    --seeds)  seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) fail "unknown option '$1'" ;;
  esac
done

# ---- Lane under test ------------------------------------------------------------
case "$lane" in
  tiac_lane)
    work=build/ownchecks/lockstep
    lane_sources="tiac_lane.sv tiac_lane_*.sv tiac_sram_128x64.sv tiac_sram_32x46.sv tiac_clock_gate.sv"
    lane_models="fakeram7_128x64.sv fakeram_32x46.sv"
    bench=tiac_lane_lockstep_tb
    ;;
  tiac_deep_lane)
    name=deep-lockstep
    verdict="DEEP LOCKSTEP"
    work=build/ownchecks/deep_lockstep
    lane_sources="tiac_deep_lane.sv tiac_deep_lane_capture.sv tiac_lane_*.sv tiac_sram_2048x39.sv tiac_sram_32x46.sv
                  tiac_clock_gate.sv"
    lane_models="fakeram7_2048x39.sv fakeram_32x46.sv"
    bench=tiac_deep_lane_lockstep_tb
    ;;
  *) fail "no lock-step bench for lane '$lane'" ;;
esac

[ -n "$base" ] || fail "no base commit given (--base)"
[ -z "$fault" ] || [ -n "$port" ] || fail "a fault needs the port that must refuse it (--port)"
[ -n "${SIM4_CMD:-}" ] || fail "SIM4_CMD is not set (see tools/checks.mk)"

[ -n "$fault" ] && work=${work}_$(basename "$fault" .patch)
rm -rf "$work"
mkdir -p "$work/base" "$work/lane"

# ---- Base lane from the repository's history ----------------------------------
# A shallow clone may lack the commit, and the bench then cannot run.
git rev-parse -q --verify "$base^{commit}" > /dev/null \
  || fail "commit $base is not in this checkout (shallow clone?), so the base lane cannot be built"

base_files=$(git ls-tree -r --name-only "$base" -- rtl tb/models \
  | grep -E '^rtl/(tiac_lane(_[a-z]+)?|tiac_sram_128x64|tiac_sram_32x46|tiac_clock_gate)\.sv$|^tb/models/[a-z0-9_]+\.sv$')
for file in rtl/tiac_lane.sv rtl/tiac_sram_128x64.sv rtl/tiac_sram_32x46.sv rtl/tiac_clock_gate.sv \
            tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv; do
  grep -qx "$file" <<< "$base_files" || fail "$file is missing at commit $base"
done
for file in $base_files; do
  git show "$base:$file" > "$work/base/$(basename "$file")" || fail "cannot read $file at commit $base"
done

# Every module of the base copy gets the prefix base_, and so does every use.
modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$work"/base/*.sv | sort -u)
[ -n "$modules" ] || fail "no module found in the base files"
rename=""
for module in $modules; do
  rename="$rename s/\\b$module\\b/base_$module/g;"
done
sed -i "$rename" "$work"/base/*.sv
left=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$work"/base/*.sv | grep -v '^base_')
[ -z "$left" ] || fail "modules left without prefix: $left"
echo "$name: base lane from $(git rev-parse --short "$base"), $(wc -w <<< "$modules") modules renamed"

# ---- Copy of the lane ---------------------------------------------------------
lane_files=()
for source in $lane_sources; do
  for file in "$rtl"/$source; do
    [ -f "$file" ] || fail "lane file $file not found"
    cp "$file" "$work/lane/"
    lane_files+=("$work/lane/$(basename "$file")")
  done
done
model_files=()
for model in $lane_models; do
  [ -f "$models/$model" ] || fail "SRAM model $models/$model not found"
  model_files+=("$models/$model")
done
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "no fault patch $fault"
  # The patch names rtl/FILE, applied here to the copy.
  patch -s -p2 -d "$work/lane" < <(tail -n +"$(grep -n -m 1 '^--- ' "$fault" | cut -d: -f1)" "$fault") \
    || fail "the fault $fault does not apply to $rtl"
  echo "$name: fault planted in the lane copy: $(head -n 1 "$fault")"
fi

# ---- Files --------------------------------------------------------------------
scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "no kit cell models"; }
{
  cat build/ownchecks/cells/cells.f
  printf '%s\n' "${model_files[@]}"
  printf '%s\n' "${lane_files[@]}"
  ls "$work"/base/*.sv
  echo "tests/lockstep/$bench.sv"
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/$bench}

# ---- Runs ---------------------------------------------------------------------
passed=0
refused=0
broken=0
for seed in $seeds; do
  log="$work/seed$seed.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1800 $command +seed=$seed +cycles=$cycles > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|LOCKSTEP MISMATCH' "$log"; then
    echo "seed $seed: pass in $seconds s"
    grep '^LOCKSTEP ' "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  elif [ $status -ne 0 ] && grep -q '^LOCKSTEP MISMATCH' "$log"; then
    echo "seed $seed: MISMATCH after $seconds s"
    grep -E '^(LOCKSTEP MISMATCH|LOCKSTEP RESPONSE|BENCH FAIL)' "$log" | head -n 10 | sed 's/^/  /'
    refused=$((refused + 1))
  else
    echo "seed $seed: FAIL (exit $status, $seconds s), see $log"
    grep -E 'BENCH FAIL|[Ee]rror' "$log" | head -n 10 | sed 's/^/  /'
    broken=$((broken + 1))
  fi
done

runs=$(wc -w <<< "$seeds")
if [ -n "$fault" ]; then
  # The fault must show as a difference on its port in every run.
  on_port=$(grep -l "^LOCKSTEP MISMATCH cycle [0-9]* port $port:" "$work"/seed*.log | wc -l)
  if [ $refused -eq "$runs" ] && [ "$on_port" -eq "$runs" ]; then
    echo "$verdict REFUSED THE FAULT (as it must)"
    exit 0
  fi
  echo "$verdict MISSED THE FAULT ($refused of $runs runs refused it, $on_port on $port)"
  exit 1
fi
if [ $passed -eq "$runs" ]; then
  echo "$verdict PASS"
  exit 0
fi
echo "$verdict FAIL ($passed of $runs runs passed)"
exit 1
