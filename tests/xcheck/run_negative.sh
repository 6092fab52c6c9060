#!/bin/bash
# ----------------------------------------------------------------------------
# run_negative.sh: faulty stimuli that the reset check must refuse
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

# Routed netlists exist only after the layout, so --final asks for their
# runs alone.
sources="rtl synth"
if [ "${1:-}" = --final ]; then
  sources=final
  shift
fi

levels=${*:-lane top}
status=0
for level in $levels; do
  if [ ${level#deep_} = lane ]; then
    controls='corr_valid|rsp_valid|rsp_window|rsp_err|rsp_src|rsp_epoch'
    data='corr_data'
  else
    controls='ddc_valid|cfg_in_ready|cfg_out_valid'
    data='ddc_data'
  fi
  for source in $sources; do
    for bad in noreset xdata; do
      name=${level}_${source}_$bad
      record=build/ownchecks/xcheck/$name/record.txt
      if scripts/xcheck.sh $level $source $bad > /dev/null 2>&1; then
        echo "NEGATIVE FAIL $name: the faulty run passed"
        status=1
        continue
      fi
      if [ ! -f "$record" ] || ! grep -q '^verdict    FAIL' "$record"; then
        echo "NEGATIVE FAIL $name: no record of a failed run"
        status=1
        continue
      fi
      if [ $bad = noreset ]; then
        expected="FAULTS ($controls) "
      else
        expected="FAULTS ($data) "
      fi
      if ! grep -qE "^  $expected" "$record" ||
         { [ $bad = xdata ] && ! grep -qE '^  FAULTS .*SUM_[YPC] ' "$record"; }; then
        echo "NEGATIVE FAIL $name: refused, but not for the expected signals"
        status=1
        continue
      fi
      echo "NEGATIVE PASS $name: refused, $(grep -cE '^  FAULTS' "$record") signals reported"
    done
  done
done
exit $status
