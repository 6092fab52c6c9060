#!/bin/bash
# ----------------------------------------------------------------------------
# unit_benches.sh: the unit benches of tb/unit on the RTL
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
if [ -z "${SIM4_CMD:-}" ]; then
  echo "unit-benches: SIM4_CMD is not set (see tools/checks.mk)" >&2
  exit 2
fi

bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) echo "unit-benches: unknown option '$1'" >&2; exit 2 ;;
esac

work=build/ownchecks/unit
[ $bad -eq 1 ] && work=${work}_bad
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.f "$work"/*.sv

# ---- Benches ------------------------------------------------------------------
# Each bench: its design, its runs (plusargs, one run a line) and its planted
# fault: the RTL file, the sed expression that plants it, what it breaks,
# and a pattern of the bench's message that must refuse it. A bench that runs
# one source on a second design names that source and its defines, or the
# source's second top module.
benches=(lane_ctrl lane_datapath loop top pass pass_deep pass_commit pass_commit_deep pass_save pass_save_deep
         lane_record deep_lane_record)

declare -A design source top defines runs fault_file fault_sed fault_text fault_message

design[lane_ctrl]=lane
runs[lane_ctrl]=""
fault_file[lane_ctrl]=rtl/tiac_lane_derivative.sv
fault_sed[lane_ctrl]="s/16, -11,  6, -3}/16, -11,  6, -2}/"
fault_text[lane_ctrl]="tap H[8] of TAP_PAIRS 8 is -2, not -3"
fault_message[lane_ctrl]="corr_data [0-9a-f]+, expected [0-9a-f]+"

design[lane_datapath]=lane
runs[lane_datapath]="+seed=1
+seed=2"
fault_file[lane_datapath]=rtl/tiac_lane_correct.sv
fault_sed[lane_datapath]="s/-20'sd8191/-20'sd8192/g"
fault_text[lane_datapath]="the clamp of release 1.1.1, -8192 to 8191"
fault_message[lane_datapath]="^MISMATCH cycle"

design[loop]=top
runs[loop]="+test=random +seed=1
+test=range +seed=2
+test=grant +seed=3
+test=abort +seed=4
+test=enable +seed=5"
fault_file[loop]=rtl/tiac_loop.sv
fault_sed[loop]="s/34'sd1 <<< (shift_amount - 5'd1)/34'sd0/"
fault_text[loop]="steps truncated: the rounding half is never added"
fault_message[loop]="increment of lane [0-7] is [0-9a-f]+, expected [0-9a-f]+"

design[top]=top
runs[top]=""
fault_file[top]=rtl/tiac_executor.sv
fault_sed[top]="s/ID_VALUE     = 32'h7AC1_0008/ID_VALUE     = 32'h7AC1_0006/"
fault_text[top]="the ID gives TAP_PAIRS 6 while the lanes are built with 8"
fault_message[top]="BENCH FAIL .*ID: data beat 0 7ac10006, expected 7ac10008"

design[pass]=top
runs[pass]="+seed=1
+seed=2 +period_ns=0.888 +window_log2=9 +input_period=32"
fault_file[pass]=rtl/tiac_executor.sv
fault_sed[pass]='s/ && !(dec_hold && loop_sending)//'
fault_text[pass]="a coefficient write is issued between the increments of a pass"
fault_message[pass]="BENCH FAIL .*the sums of the gains and skews moved by"

design[pass_deep]=deep_top
source[pass_deep]=pass
defines[pass_deep]=+define+TIAC_DEEP_TOP
runs[pass_deep]="+seed=3 +period_ns=0.888
+seed=4 +window_log2=9 +input_period=64"
fault_file[pass_deep]=${fault_file[pass]}
fault_sed[pass_deep]=${fault_sed[pass]}
fault_text[pass_deep]=${fault_text[pass]}
fault_message[pass_deep]=${fault_message[pass]}

design[pass_commit]=top
source[pass_commit]=pass
runs[pass_commit]="+test=commit +seed=1
+test=commit +seed=2 +period_ns=0.888 +window_log2=9 +input_period=32"
fault_file[pass_commit]=rtl/tiac_executor.sv
fault_sed[pass_commit]='s/assign issue_commit = commit_ready \&\& !loop_sending;/assign issue_commit = commit_ready;/'
fault_text[pass_commit]="a commit is issued between the increments of a pass"
fault_message[pass_commit]="BENCH FAIL .*a pass delivered [1-7] of its 8 increments"

design[pass_commit_deep]=deep_top
source[pass_commit_deep]=pass
defines[pass_commit_deep]=+define+TIAC_DEEP_TOP
runs[pass_commit_deep]="+test=commit +seed=3 +period_ns=0.888
+test=commit +seed=4 +window_log2=9 +input_period=64"
fault_file[pass_commit_deep]=${fault_file[pass_commit]}
fault_sed[pass_commit_deep]=${fault_sed[pass_commit]}
fault_text[pass_commit_deep]=${fault_text[pass_commit]}
fault_message[pass_commit_deep]=${fault_message[pass_commit]}

design[pass_save]=top
source[pass_save]=pass
runs[pass_save]="+test=save +seed=5 +period_ns=0.888
+test=save +seed=6 +window_log2=9 +input_period=32"
fault_file[pass_save]=rtl/tiac_executor.sv
fault_sed[pass_save]='s/ || (lane_op == LANE_PROFILE_SAVE)//'
fault_text[pass_save]="a profile save is issued between the increments of a pass"
fault_message[pass_save]="BENCH FAIL .*no pass count fits the saved sets of every lane .*, the gain and skew sums moved by"

design[pass_save_deep]=deep_top
source[pass_save_deep]=pass
defines[pass_save_deep]=+define+TIAC_DEEP_TOP
runs[pass_save_deep]="+test=save +seed=7 +period_ns=0.888
+test=save +seed=8 +window_log2=9 +input_period=64"
fault_file[pass_save_deep]=${fault_file[pass_save]}
fault_sed[pass_save_deep]=${fault_sed[pass_save]}
fault_text[pass_save_deep]=${fault_text[pass_save]}
fault_message[pass_save_deep]=${fault_message[pass_save]}

# The record bench holds a top for each lane in one file, so both of its
# benches are built on the files of both designs.
design[lane_record]="lane deep_lane"
runs[lane_record]=""
fault_file[lane_record]=rtl/tiac_lane_capture.sv
fault_sed[lane_record]="s/ && !capture_active//"
fault_text[lane_record]="the old record's last write sets record complete after a second start"
fault_message[lane_record]="second start at s \+ 512: STATUS at s \+ 612 reads 00001003, expected 00001001"

design[deep_lane_record]="lane deep_lane"
source[deep_lane_record]=lane_record
top[deep_lane_record]=tiac_deep_lane_record_unit_tb
runs[deep_lane_record]=""
fault_file[deep_lane_record]=rtl/tiac_deep_lane_capture.sv
fault_sed[deep_lane_record]="s/ && !capture_active//"
fault_text[deep_lane_record]="the old record's last write sets record complete after a second start"
fault_message[deep_lane_record]="second start at s \+ 2048: STATUS at s \+ 2148 reads 00001003, expected 00001001"

# ---- Sources ------------------------------------------------------------------
scripts/kit_cells.sh build/ownchecks/cells > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; exit 1; }

# design_files DESIGNS: the RTL files of one or more designs, each once
design_files() {
  # shellcheck disable=SC2086
  python3 -c 'import json, sys; print("\n".join(dict.fromkeys(f for name in sys.argv[1:] for f in json.load(open(f"designs/tiac_{name}.json"))["files"])))' $1
}

# design_models DESIGNS: the memory models that the designs' own testbenches
# read, each once
design_models() {
  # shellcheck disable=SC2086
  python3 -c 'import json, sys
models = {}
for name in sys.argv[1:]:
    found = [f for f in json.load(open(f"designs/tiac_{name}.json"))["bench"]["files"] if f.startswith("tb/models/")]
    if not found:
        sys.exit(f"no memory models in the bench files of designs/tiac_{name}.json")
    models.update(dict.fromkeys(found))
print("\n".join(models))' $1
}

# ---- Runs ---------------------------------------------------------------------
# run_bench NAME TAG PLUSARGS: one run, with its verdict in $verdict
run_bench() {
  local name=$1 tag=$2 args=$3
  local command=${SIM4_CMD//\{files\}/$work/$name.f}
  command=${command//\{top\}/${top[$name]:-tiac_${source[$name]:-$name}_unit_tb}}
  log="$work/$tag.log"
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 $command $args > "$log" 2>&1
  local status=$?
  seconds=$((SECONDS - start))
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
}

passed=0
failed=0
for name in "${benches[@]}"; do
  rtl=$(design_files "${design[$name]}") || exit 1
  models=$(design_models "${design[$name]}") || exit 1
  if [ $bad -eq 1 ]; then
    file=${fault_file[$name]}
    copy="$work/${name}_$(basename "$file")"
    sed "${fault_sed[$name]}" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
      echo "unit-benches: the fault of $name was not planted: '${fault_sed[$name]}' changed nothing in $file"
      exit 1
    fi
    if ! grep -qx "$file" <<< "$rtl"; then
      echo "unit-benches: $file is not a design file of $name"
      exit 1
    fi
    rtl=$(echo "$rtl" | sed "s#^$file\$#$copy#")
  fi
  {
    [ -n "${defines[$name]:-}" ] && echo "${defines[$name]}"
    cat build/ownchecks/cells/cells.f
    echo "$models"
    echo "$rtl"
    echo "tb/unit/tiac_${source[$name]:-$name}_unit_tb.sv"
  } > "$work/$name.f"

  mapfile -t list <<< "${runs[$name]}"
  [ $bad -eq 1 ] && list=("${list[0]}")
  for args in "${list[@]}"; do
    tag=$name
    [ -n "$args" ] && tag="${name}_$(echo "$args" | sed 's/^+//; s/ +/_/g; s/=/-/g')"
    run_bench "$name" "$tag" "$args"
    if [ $bad -eq 0 ]; then
      if [ $verdict = PASS ]; then
        echo "PASS $tag ($seconds s)"
        passed=$((passed + 1))
      else
        echo "FAIL $tag ($seconds s), see $log"
        grep -m 5 -E 'BENCH FAIL|MISMATCH|ERROR|error' "$log" | sed 's/^/  /'
        failed=$((failed + 1))
      fi
    elif [ $verdict = FAIL ] && grep -qE "${fault_message[$name]}" "$log"; then
      echo "REFUSED $tag ($seconds s): ${fault_text[$name]}"
      grep -m 2 -E "${fault_message[$name]}" "$log" | sed 's/^/  /'
      passed=$((passed + 1))
    elif [ $verdict = FAIL ]; then
      echo "FAIL $tag ($seconds s): ${fault_text[$name]}, refused but not with the expected message, see $log"
      failed=$((failed + 1))
    else
      echo "FAIL $tag ($seconds s): ${fault_text[$name]}, passed"
      failed=$((failed + 1))
    fi
  done
done

if [ $bad -eq 1 ]; then
  echo "test-unit-benches: $passed refused, $failed not refused"
else
  echo "unit-benches: $passed passed, $failed failed"
fi
[ $failed -eq 0 ]
