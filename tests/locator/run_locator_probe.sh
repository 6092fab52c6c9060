#!/bin/bash
# ----------------------------------------------------------------------------
# run_locator_probe.sh: top capture runs with a repeating word 0
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
if [ -z "${SIM4_CMD:-}" ]; then
  echo "locator-probe: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) echo "locator-probe: unknown option '$1'" >&2; exit 2 ;;
esac

# Seed and core_clk period of each run
runs=("14 0.888" "3 0.9")

work=build/ownchecks/locator_probe
[ $bad -eq 1 ] && work=${work}_bad
mkdir -p "$work"
rm -f "$work"/*.log

# ---- Sources ------------------------------------------------------------------
read_design() {
  python3 -c 'import json, sys
d = json.load(open("designs/tiac_top.json"))
if sys.argv[1] == "files": print(" ".join(d["files"]))
else: print(" ".join(d["bench"]["files"]))' "$1"
}
rtl=$(read_design files) || exit 1
bench=$(read_design bench) || exit 1

scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }

patch -s -o - tb/tiac_top_tb_bench.svh < tests/locator/count.patch > "$work/tiac_top_tb_bench.svh" \
  || { echo "locator-probe: the count patch does not apply"; exit 1; }
if [ $bad -eq 1 ]; then
  # The comparison loop alone ends its line after the loop header.
  sed -i 's/for (int j = 0; j < 3; j++)$/for (int j = 0; j < 1; j++)/' "$work/tiac_top_tb_bench.svh"
  if [ "$(grep -c 'for (int j = 0; j < 1; j++)$' "$work/tiac_top_tb_bench.svh")" != 1 ]; then
    echo "locator-probe: the locator's comparison loop was not found"; exit 1
  fi
fi
sed "s|\`include \"tb/tiac_top_tb_bench.svh\"|\`include \"$work/tiac_top_tb_bench.svh\"|" tb/tiac_top_tb.sv > "$work/tiac_top_tb.sv"
if ! grep -q "include \"$work/tiac_top_tb_bench.svh\"" "$work/tiac_top_tb.sv"; then
  echo "locator-probe: the wrapper's include line was not found"; exit 1
fi
bench=${bench/tb\/tiac_top_tb.sv/$work/tiac_top_tb.sv}

# ---- Files --------------------------------------------------------------------
{
  cat build/ownchecks/cells/cells.f
  for file in $rtl $bench; do echo "$file"; done
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/tiac_top_tb}

# ---- Runs ---------------------------------------------------------------------
pids=()
for run in "${runs[@]}"; do
  read -r seed period <<< "$run"
  # shellcheck disable=SC2086
  timeout 600 $command +test=capture +seed=$seed +period_ns=$period \
    > "$work/capture_seed${seed}_${period}ns.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

passed=0
refused=0
for run in "${runs[@]}"; do
  read -r seed period <<< "$run"
  name="test=capture,seed=$seed at $period ns"
  log="$work/capture_seed${seed}_${period}ns.log"
  last=$(grep -E '^BENCH ' "$log" | tail -n 1)
  records=$(grep -c '^LOCATOR: record at cycle' "$log")
  repeats=$(grep -cE '^LOCATOR: .*, word 0 alone ([2-9]|[1-9][0-9]+)$' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log" && [ "$repeats" -gt 0 ]; then
    echo "$name: pass, $records records, $repeats with a repeating word 0"
    grep -E '^LOCATOR: .*, word 0 alone ([2-9]|[1-9][0-9]+)$' "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  elif [[ "$last" == BENCH\ FAIL* ]]; then
    echo "$name: REFUSED, $records records located"
    grep -m 2 'MISMATCH' "$log" | sed 's/^/  /'
    refused=$((refused + 1))
  else
    echo "$name: FAIL ($records records, $repeats with a repeating word 0), see $log"
  fi
done

if [ $bad -eq 1 ]; then
  if [ $refused -eq ${#runs[@]} ]; then
    echo "LOCATOR PROBE REFUSED THE LOCATOR ON WORD 0 (as it must)"
    exit 0
  fi
  echo "LOCATOR PROBE MISSED THE LOCATOR ON WORD 0"
  exit 1
fi
if [ $passed -eq ${#runs[@]} ]; then
  echo "LOCATOR PROBE PASS"
  exit 0
fi
echo "LOCATOR PROBE FAIL"
exit 1
