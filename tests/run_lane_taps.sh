#!/bin/bash
# ----------------------------------------------------------------------------
# run_lane_taps.sh: lane bench at TAP_PAIRS 4 and 6
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

work=build/lane_taps
mkdir -p "$work"

# ---- Sources ------------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tiac_lane.json"))["files"]))') || exit 1

# Behavioural stand-in for the kit's clock gate cell, which the simulator
# cannot read: the enable is latched while the clock is low.
cat > "$work/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL

# ---- Build and run ------------------------------------------------------------
status=0
for taps in 4 6; do
  obj="$work/obj_t$taps"
  rm -rf "$obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -I. --top tiac_lane_taps_tb -GTAPS=$taps \
       -Mdir "$obj" "$work/icg_cell.v" $rtl \
       tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv tb/tiac_lane_taps_tb.sv \
       > "$work/build_t$taps.log" 2>&1; then
    echo "TAPS $taps: build failed, see $work/build_t$taps.log"
    status=1
    continue
  fi
  for test in correct valid; do
    log="$work/t${taps}_$test.log"
    timeout 60 "$obj/Vtiac_lane_taps_tb" +test=$test +period_ns=1 > "$log" 2>&1
    last=$(grep -E '^BENCH ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "TAPS $taps $test: pass"
      grep '^NOTE' "$log" | sed 's/^NOTE /  /'
    else
      echo "TAPS $taps $test: FAIL, see $log"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "LANE TAPS PASS"
else
  echo "LANE TAPS FAIL"
fi
exit $status
