#!/bin/bash
# ----------------------------------------------------------------------------
# run_s1_latch_check.sh: the top bench on the RTL with the S1 latch check
# ----------------------------------------------------------------------------
# The check names RTL hierarchy, so it runs on the RTL only: the netlists
# are flattened.

set -u
cd "$(dirname "$0")/../.."
if [ -z "${SIM4_CMD:-}" ]; then
  echo "s1-latch-check: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) echo "s1-latch-check: unknown option '$1'" >&2; exit 2 ;;
esac

work=build/ownchecks/s1_latch
[ $bad -eq 1 ] && work=${work}_bad
mkdir -p "$work"
rm -f "$work"/*.log

# ---- Sources ------------------------------------------------------------------
read_design() {
  python3 -c 'import json, sys
d = json.load(open("designs/tiac_top.json"))
if sys.argv[1] == "files": print(" ".join(d["files"]))
elif sys.argv[1] == "bench": print(" ".join(d["bench"]["files"]))
elif sys.argv[1] == "period": print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "core_clk"))
else: print("\n".join(d["bench"]["plusargs"]))' "$1"
}
rtl=$(read_design files) || exit 1
bench=$(read_design bench) || exit 1
period=$(read_design period) || exit 1
[ -n "$period" ] || { echo "s1-latch-check: no core_clk period in designs/tiac_top.json"; exit 1; }
mapfile -t runs < <(read_design runs)

scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }

if [ $bad -eq 1 ]; then
  # One latch with its clock inverted at the cell pin.
  sed 's/\.CLK (clk),/.CLK ((i == 73) ? ~clk : clk),/' rtl/tiac_hold_latch.sv > "$work/tiac_hold_latch.sv"
  if cmp -s rtl/tiac_hold_latch.sv "$work/tiac_hold_latch.sv"; then
    echo "s1-latch-check: the latch's clock connection was not found"; exit 1
  fi
  rtl=${rtl/rtl\/tiac_hold_latch.sv/$work/tiac_hold_latch.sv}
  runs=("${runs[0]}")
fi

# ---- Files --------------------------------------------------------------------
{
  cat build/ownchecks/cells/cells.f
  for file in $rtl $bench tests/latch/tiac_s1_latch_check.sv; do echo "$file"; done
} > "$work/files.f"
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/tiac_top_tb}

# ---- Runs ---------------------------------------------------------------------
status=0
fired=0
for args in "${runs[@]}"; do
  name=$(echo "$args +period_ns=$period" | sed "s/^+//; s/ +/,/g")
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout 600 $command $args +period_ns=$period > "$log" 2>&1
  last=$(grep -E '^BENCH ' "$log" | tail -n 1)
  summary=$(grep '^S1 LATCH CHECK: [0-9]' "$log" | tail -n 1)
  if grep -q 'S1 LATCH CHECK: u_pin_hold' "$log"; then
    fired=1
    echo "$name: REFUSED"
    grep -m 2 'S1 LATCH CHECK: u_pin_hold' "$log" | sed 's/^/  /'
    status=1
  elif [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log" \
       && [[ "$summary" =~ ^S1\ LATCH\ CHECK:\ ([0-9]+)\ changes ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    echo "$name: pass, ${summary#S1 LATCH CHECK: }"
  else
    echo "$name: FAIL, see $log"
    status=1
  fi
done

if [ $bad -eq 1 ]; then
  if [ $fired -eq 1 ]; then
    echo "S1 LATCH CHECK REFUSED THE INVERTED LATCH CLOCK at core_clk $period ns (as it must)"
    exit 0
  fi
  echo "S1 LATCH CHECK MISSED THE INVERTED LATCH CLOCK"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "S1 LATCH CHECK PASS at core_clk $period ns"
else
  echo "S1 LATCH CHECK FAIL"
fi
exit $status
