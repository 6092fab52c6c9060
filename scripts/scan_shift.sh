#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh: shift simulation of every scan chain of a level
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

level=${1:-}
bad=${2:-}
# The derivative's levels run the engine's bench with their own lane and
# capture model.
case "$level" in
  lane|deep_lane) chains=8 ;;
  top|deep_top)   chains=10 ;;
  *) echo "scan_shift: level must be lane, top, deep_lane or deep_top, not '$level'" >&2; exit 2 ;;
esac
case "$level" in
  deep_*) lane=tiac_deep_lane; capture=fakeram7_2048x39; defines="+define+SCAN_DEEP" ;;
  *)      lane=tiac_lane;      capture=fakeram7_128x64;  defines="" ;;
esac
capture_model=${CAPTURE_MODEL:-tb/models/$capture.sv}
case "$bad" in
  ""|--bad|--bad-count|--bad-netlist) ;;
  *) echo "scan_shift: unknown option '$bad'" >&2; exit 2 ;;
esac
if [ -z "${SIM4_CMD:-}" ]; then
  echo "scan_shift: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

netlist=${SCAN_NETLIST:-build/flow/tiac_$level/final.v}
description=${SCAN_CHAINS:-build/flow/tiac_$level/scan_chains.rpt}
lane_netlist=${SCAN_LANE_NETLIST:-build/flow/$lane/final.v}
suffix=${bad#--}
name=$level${suffix:+_${suffix//-/_}}
work=build/ownchecks/scan/$name
mkdir -p "$work"
confirmed=$work/chains_confirmed.txt
rm -f "$work"/run.log "$work"/record.txt "$work"/chains.txt "$work"/confirmed.log "$confirmed"

fail() {
  echo "scan_shift $name: FAIL, $1"
  { echo "verdict    FAIL"; echo "reason     $1"; } > "$work/record.txt"
  exit 1
}

netlists=$netlist
[ "tiac_$level" = $lane ] || netlists="$lane_netlist $netlist"
for file in $netlists $description $capture_model; do
  [ -s "$file" ] || fail "$file is missing"
done

# ---- Chain description --------------------------------------------------------
# One header line, then one line a chain: number, flops, wire length, output
# cell (buffer or inverter), first and last flop. Every stage is a scan flop
# with only QN and inverts, so a chain inverts when its length and its output
# cell make an odd count of inversions. Any other line fails the check.
awk -v chains=$chains -v bad="$bad" '
  NR == 1 {
    if ($1 != "chain" || $2 != "flops" || $4 != "output") { error = "header: " $0; exit 1 }
    next
  }
  NF == 0 { next }
  NF == 6 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9.]+$/ && ($4 == "buffer" || $4 == "inverter") {
    if ($1 >= chains || ($1 in length_of)) { error = "chain number: " $0; exit 1 }
    length_of[$1] = $2
    output_of[$1] = $4
    next
  }
  { error = "unparsed: " $0; exit 1 }
  END {
    if (error != "") { print error; exit 1 }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "chain " chain " missing"; exit 1 }
      flops = length_of[chain]
      invert = (flops % 2 == 1) != (output_of[chain] == "inverter")
      if (bad == "--bad" && chain == 0) flops++
      if (bad == "--bad" && chain == 2) flops--
      if (bad == "--bad" && chain == 1) invert = !invert
      if (bad == "--bad-count" && chain == 3) flops++
      print chain, flops, invert, output_of[chain]
    }
  }' "$description" > "$work/chains.txt" || fail "chain description $description: $(tail -n 1 "$work/chains.txt")"

# ---- Flop count ---------------------------------------------------------------
# Every flop of the netlist must lie on a chain, so the lengths must add up
# to the scan flops, and no plain flop may be left. The top counts each lane
# instance with the lane's own flops.
count_cells() {
  grep -cE "^[[:space:]]*$1[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[[:space:]]" "$2"
}

scan_flops=$(count_cells SDF "$netlist")
plain_flops=$(count_cells '(DFF[HL]Q|ASYNC_DFF)' "$netlist")
if [ "tiac_$level" != $lane ]; then
  lanes=$(grep -cE "^[[:space:]]*$lane[[:space:]]" "$netlist")
  scan_flops=$((scan_flops + lanes * $(count_cells SDF "$lane_netlist")))
  plain_flops=$((plain_flops + lanes * $(count_cells '(DFF[HL]Q|ASYNC_DFF)' "$lane_netlist")))
fi
described=$(awk '{ total += $2 } END { print total + 0 }' "$work/chains.txt")
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops without scan in $netlists"
[ "$described" -eq "$scan_flops" ] || fail "chains hold $described flops, the netlist $scan_flops"

# ---- Broken chain -------------------------------------------------------------
# The description names flops as the layout database does, with escaped
# brackets; the netlist writes them as escaped identifiers.
if [ "$bad" = --bad-netlist ]; then
  last=$(awk '$1 == 4 { print $6 }' "$description")
  python3 - "$netlist" "$work/broken.v" "$last" <<'PY' || fail "no flop $last to break in $netlist"
import re, sys
source, target, flop = sys.argv[1:]
name = "\\" + flop.replace("\\", "") + " "
text = open(source).read()
start = text.find(" " + name)
if start < 0:
    sys.exit(1)
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(1)
open(target, "w").write(text[:start] + cell + text[end:])
PY
  netlists=${netlists/$netlist/$work/broken.v}
fi

# ---- Run ----------------------------------------------------------------------
scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }
{
  cat build/ownchecks/cells/cells.f
  echo "$capture_model"
  echo tb/models/fakeram_32x46.sv
  for file in $netlists; do echo "$file"; done
  echo tests/scan/tiac_scan_shift_tb.sv
} > "$work/files.f"

[ "tiac_$level" = $lane ] || defines="${defines:+$defines }+define+SCAN_TOP"
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' "$work/chains.txt")
command=${SIM4_CMD//\{files\}/$work/files.f}
command=${command//\{top\}/tiac_scan_shift_tb}

start=$SECONDS
$command $defines $plusargs > "$work/run.log" 2>&1
status=$?
seconds=$((SECONDS - start))

last=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1)
passed=$(grep -c '^SCAN PASS' "$work/run.log")
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$passed" -eq $chains ]; then
  verdict=PASS
else
  verdict=FAIL
fi

# ---- Confirmed chains ---------------------------------------------------------
# Written only after a passing run, from the lengths and polarities that the
# bench shifted through, so the hand-off never carries a description that
# the netlist did not confirm. The hashes tie it to the netlists it read.
if [ $verdict = PASS ]; then
  {
    echo "scan chains of tiac_$level, confirmed by a scan shift run of scripts/scan_shift.sh"
    for file in $netlists; do
      printf '%-12s %s  %s\n' netlist "$(sha256sum < "$file" | cut -c1-64)" "$file"
    done
    printf '%-12s %s  %s\n' description "$(sha256sum < "$description" | cut -c1-64)" "$description"
    printf '%-12s %s in the netlist\n' "scan flops" "$scan_flops"
    echo
    awk -v chains=$chains -v scan_flops=$scan_flops '
      NR == FNR { described[$1] = $2; polarity[$1] = $3; next }
      /^SCAN PASS chain / {
        chain = $4; flops = $6; invert = $8 + 0
        if (!(chain in described) || (chain in seen) || flops != described[chain] || invert != polarity[chain]) {
          error = "shift run and description differ on chain " chain; exit 1
        }
        seen[chain] = 1
        confirmed++
        line[chain] = sprintf("%-6s %6d  %-13s %-13s %s", chain, flops, "scan_in[" chain "]", "scan_out[" chain "]", invert ? "yes" : "no")
        total += flops
      }
      END {
        if (error != "") { print error > "/dev/stderr"; exit 1 }
        if (confirmed != chains) { print confirmed + 0 " of " chains " chains confirmed" > "/dev/stderr"; exit 1 }
        if (total != scan_flops) { print "confirmed chains hold " total " flops, the netlist " scan_flops > "/dev/stderr"; exit 1 }
        printf "%-6s %6s  %-13s %-13s %s\n", "chain", "flops", "scan in", "scan out", "inverting"
        for (chain = 0; chain < chains; chain++) print line[chain]
        printf "%-6s %6d\n", "all", total
      }' "$work/chains.txt" "$work/run.log"
  } > "$confirmed.new" 2> "$work/confirmed.log"
  if [ $? -eq 0 ]; then
    mv "$confirmed.new" "$confirmed"
  else
    verdict=FAIL
    rm -f "$confirmed.new"
  fi
fi

# ---- Record -------------------------------------------------------------------
{
  echo "check      scan shift, $level${bad:+, faulty input $bad}"
  echo "bench      tests/scan/tiac_scan_shift_tb.sv"
  echo "command    $command $defines +length<k>=N +invert<k>=0|1"
  echo "status     $status in $seconds s"
  echo "verdict    $verdict"
  echo "mode       scan_en 1, test_mode 1, resets high, clocks at 10 ns"
  echo
  echo "inputs"
  for file in $netlists $description; do
    printf '  %-44s %s\n' "$file" "$(md5sum < "$file" | cut -c1-12)"
  done
  echo "  scan flops $scan_flops, plain flops $plain_flops, flops on chains $described"
  echo
  echo "ran"
  grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | sed 's/^/  /'
  [ -s "$work/confirmed.log" ] && sed 's/^/  /' "$work/confirmed.log"
  [ -f "$confirmed" ] && echo "  confirmed lengths in $confirmed"
  echo
  echo "not checked"
  echo "  capture cycles, the chain order inside each chain, shift at speed or with"
  echo "  cell delays (zero-delay cells, timing blocks off), hold on shift paths."
} > "$work/record.txt"

echo "scan_shift $name: $verdict ($seconds s, $chains chains, $described flops), record in $work/record.txt"
grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | sed 's/^/  /'
[ -s "$work/confirmed.log" ] && sed 's/^/  /' "$work/confirmed.log"
[ $verdict = PASS ]
