#!/bin/bash
# ----------------------------------------------------------------------------
# run_s1_latch_check.sh: the top bench on the RTL with the S1 latch check
# ----------------------------------------------------------------------------
# Usage: run_s1_latch_check.sh [--bad]
# Builds the released top bench (designs/tiac_top.json: its files and its
# runs) on the RTL together with tests/latch/tiac_s1_latch_check.sv, which
# is bound into tiac_top_stream and refuses any change of an S1 hold latch
# output while S1's clock is not low. Every run must end in BENCH PASS with
# no error, and the check must have seen the latches change.
#
# --bad builds the same bench with the clock of one latch (bit 73, the one
# that sign-off's mutant draw inverted in run 035) inverted at the cell's
# CLK pin, and passes only if the check refuses it.
#
# The cells are stand-ins with the function that sign-off's models give the
# kit cells (the latch updates q on an edge of CLK or D while CLK is low,
# in the NBA region). The check names RTL hierarchy, so it runs on the RTL
# only: the netlists are flattened. Kept in build/ownchecks/s1_latch[_bad]/.
set -u
cd "$(dirname "$0")/../.."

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
else: print("\n".join(d["bench"]["plusargs"]))' "$1"
}
rtl=$(read_design files) || exit 1
bench=$(read_design bench) || exit 1
mapfile -t runs < <(read_design runs)

cat > "$work/cells.v" <<'CELL'
bit s1_cells_on = 0;
module DLLx2_ASAP7_75t_L (output wire Q, input wire CLK, input wire D);
  logic state;
  always @(edge CLK or edge D or posedge s1_cells_on) if (~CLK) state <= D;
  initial s1_cells_on = 1;
  assign Q = state;
endmodule
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (~CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module INVx1_ASAP7_75t_L (output wire Y, input wire A);
  assign Y = ~A;
endmodule
module AO22x1_ASAP7_75t_L (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELL

if [ $bad -eq 1 ]; then
  # One latch with its clock inverted at the cell pin.
  sed 's/\.CLK (clk),/.CLK ((i == 73) ? ~clk : clk),/' rtl/tiac_hold_latch.sv > "$work/tiac_hold_latch.sv"
  if cmp -s rtl/tiac_hold_latch.sv "$work/tiac_hold_latch.sv"; then
    echo "s1-latch-check: the latch's clock connection was not found"; exit 1
  fi
  rtl=${rtl/rtl\/tiac_hold_latch.sv/$work/tiac_hold_latch.sv}
  runs=("${runs[0]}")
fi

# ---- Build --------------------------------------------------------------------
obj=$work/obj
rm -rf "$obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert \
     -I. -Itb/models -Itb -Irtl --top-module tiac_top_tb -Mdir "$obj" -o bench \
     "$work/cells.v" $rtl $bench tests/latch/tiac_s1_latch_check.sv \
     > "$work/build.log" 2>&1; then
  echo "s1-latch-check: build failed, see $work/build.log"
  exit 1
fi

# ---- Runs ---------------------------------------------------------------------
status=0
fired=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed "s/^+//; s/ +/,/g")
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$obj/bench" $args +period_ns=1 > "$log" 2>&1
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
    echo "S1 LATCH CHECK REFUSED THE INVERTED LATCH CLOCK (as it must)"
    exit 0
  fi
  echo "S1 LATCH CHECK MISSED THE INVERTED LATCH CLOCK"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "S1 LATCH CHECK PASS"
else
  echo "S1 LATCH CHECK FAIL"
fi
exit $status
