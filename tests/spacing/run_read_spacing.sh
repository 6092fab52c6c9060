#!/bin/bash
# ----------------------------------------------------------------------------
# run_read_spacing.sh: proof that no lane gets back-to-back capture reads
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

name=read-spacing
bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) echo "$name: unknown option '$1'" >&2; exit 2 ;;
esac

work=$PWD/build/ownchecks/read_spacing
[ $bad -eq 1 ] && work=${work}_bad
rm -rf "$work"
mkdir -p "$work"

# ---- Executor ---------------------------------------------------------------------
cp rtl/tiac_executor.sv "$work/tiac_executor.sv"
if [ $bad -eq 1 ]; then
  # The issue stage also fires in the wait state, so one command can request
  # a lane again in the next cycle.
  sed -i 's/^  assign issue        = (state == EXEC_ISSUE) && dec_lane_request && /  assign issue        = ((state == EXEC_ISSUE) || (state == EXEC_WAIT)) \&\& dec_lane_request \&\& /' \
    "$work/tiac_executor.sv"
  if cmp -s rtl/tiac_executor.sv "$work/tiac_executor.sv"; then
    echo "$name: the issue line was not found in rtl/tiac_executor.sv"
    exit 1
  fi
fi

# ---- Proof job --------------------------------------------------------------------
cat > "$work/spacing.sby" <<JOB
[options]
mode prove
depth 16

[engines]
smtbmc yices

[script]
read_verilog -sv -formal tiac_icg_model.sv tiac_clock_gate.sv tiac_executor.sv tiac_loop_chain.sv tiac_loop.sv tiac_ctl_bus.sv tiac_read_spacing.sv
prep -flatten -top tiac_read_spacing

[files]
$PWD/tests/spacing/tiac_icg_model.sv
$PWD/rtl/tiac_clock_gate.sv
$work/tiac_executor.sv
$PWD/rtl/tiac_loop_chain.sv
$PWD/rtl/tiac_loop.sv
$PWD/rtl/tiac_ctl_bus.sv
$PWD/tests/spacing/tiac_read_spacing.sv
JOB

# ---- Run --------------------------------------------------------------------------
start=$SECONDS
(cd "$work" && timeout 900 ${PROOF_PIN:-} sby -f spacing.sby > sby.log 2>&1)
status=$?
seconds=$((SECONDS - start))
done_line=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$work/sby.log" | tail -n 1)
failed_at=$(grep -m 1 -E 'Assert failed in|failed assertion' "$work/sby.log")

if [ $bad -eq 0 ]; then
  if [ $status -eq 0 ] && [[ "$done_line" == *"DONE (PASS"* ]]; then
    echo "READ SPACING PROVED in $seconds s: no lane gets a capture read in the cycle after another"
    exit 0
  fi
  echo "READ SPACING FAIL (exit $status, ${done_line:-no verdict}), see $work/sby.log"
  [ -z "$failed_at" ] || echo "  $failed_at"
  exit 1
fi
if [[ "$done_line" == *"DONE (FAIL"* ]] && [ -n "$failed_at" ]; then
  echo "READ SPACING REFUSED THE REISSUING EXECUTOR in $seconds s (as it must)"
  echo "  $failed_at"
  exit 0
fi
echo "READ SPACING MISSED THE REISSUING EXECUTOR (exit $status, ${done_line:-no verdict}), see $work/sby.log"
exit 1
