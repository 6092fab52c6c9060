#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench_fault.sh: a level's bench runs on a planted copy of its RTL
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

name=bench-fault
fail() {
  echo "$name: $*" >&2
  echo "BENCH FAULT FAIL"
  exit 1
}

# ---- Options ------------------------------------------------------------------
design=""
fault=""
expect=""
probe=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --fault)  fault=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --probe)  probe=$2; shift 2 ;;
    *) fail "unknown option '$1'" ;;
  esac
done

[ -f "designs/$design.json" ] || fail "no design file designs/$design.json (--design)"
[ -z "$fault" ] || [ -f "$fault" ] || fail "no fault patch $fault"
[ -z "$fault" ] || [ -n "$expect" ] || fail "a fault needs the runs that must refuse it (--expect)"
[ -z "$probe" ] || [ -f "$probe" ] || fail "no probe $probe"
[ -n "${SIM4_CMD:-}" ] || fail "SIM4_CMD is not set (see tools/checks.mk)"

work=build/ownchecks/bench_fault/$design
[ -n "$fault" ] && work=${work}_$(basename "$fault" .patch)
[ -n "$probe" ] && work=${work}_probe
rm -rf "$work"
mkdir -p "$work/rtl"

# ---- Design file ----------------------------------------------------------------
read_design() {
  python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
key = sys.argv[2]
if key == "files": print("\n".join(d["files"]))
elif key == "bench": print("\n".join(b["files"]))
elif key == "top": print(b["top"])
elif key == "period": print(d["clocks"][0]["period_ns"])
else: print("\n".join(b["plusargs"]))' "designs/$design.json" "$1"
}
mapfile -t rtl < <(read_design files)
mapfile -t bench < <(read_design bench)
mapfile -t runs < <(read_design runs)
top=$(read_design top)
period=$(read_design period)
[ ${#rtl[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] && [ -n "$top" ] && [ -n "$period" ] \
  || fail "designs/$design.json gives no files, runs, bench top or clock period"

# ---- Copy of the RTL ------------------------------------------------------------
copies=()
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "design file $file not found"
  cp "$file" "$work/rtl/"
  copies+=("$work/rtl/$(basename "$file")")
done
if [ -n "$fault" ]; then
  # The patch names rtl/FILE, applied here to the copy.
  patch -s -p2 -d "$work/rtl" < <(tail -n +"$(grep -n -m 1 '^--- ' "$fault" | cut -d: -f1)" "$fault") \
    || fail "the fault $fault does not apply to the RTL of $design"
  changed=0
  for file in "${rtl[@]}"; do
    cmp -s "$file" "$work/rtl/$(basename "$file")" || changed=$((changed + 1))
  done
  [ $changed -gt 0 ] || fail "the fault $fault changed no file of $design"
  echo "$name: fault planted in $changed file(s) of the copy: $(head -n 1 "$fault")"
fi

# ---- Files ------------------------------------------------------------------------
scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "no kit cell models"; }
{
  cat build/ownchecks/cells/cells.f
  printf '%s\n' "${copies[@]}" "${bench[@]}"
  [ -z "$probe" ] || echo "$probe"
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/$top}

# ---- Runs ---------------------------------------------------------------------------
passed=0
refused=()
broken=0
for args in "${runs[@]}"; do
  run=$(echo "$args" | sed "s/^+//; s/ +/,/g")
  log="$work/$run.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 900 $command $args +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$run: pass in $seconds s"
    passed=$((passed + 1))
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "$run: REFUSED after $seconds s"
    grep -m 3 '^BENCH FAIL' "$log" | sed 's/^/  /'
    refused+=("$run")
  else
    echo "$run: FAIL (exit $status, no bench verdict, $seconds s), see $log"
    tail -n 5 "$log" | sed 's/^/  /'
    broken=$((broken + 1))
  fi
  [ -z "$probe" ] || grep ' PROBE ' "$log" | sed 's/^/  /'
done

# ---- Verdict --------------------------------------------------------------------------
[ $broken -eq 0 ] || { echo "BENCH FAULT FAIL ($broken runs gave no verdict)"; exit 1; }
if [ -z "$fault" ]; then
  if [ $passed -eq ${#runs[@]} ]; then
    echo "BENCH PASS, $passed of ${#runs[@]} runs of $design at $period ns"
    exit 0
  fi
  echo "BENCH FAIL, $passed of ${#runs[@]} runs of $design passed"
  exit 1
fi
missed=()
for run in $expect; do
  printf '%s\n' "${refused[@]}" | grep -qx "$run" || missed+=("$run")
done
if [ ${#missed[@]} -eq 0 ]; then
  echo "BENCH REFUSED THE FAULT in ${#refused[@]} of ${#runs[@]} runs (as it must): ${refused[*]}"
  exit 0
fi
echo "BENCH MISSED THE FAULT in ${missed[*]} (${#refused[@]} of ${#runs[@]} runs refused it)"
exit 1
