#!/bin/sh
# ----------------------------------------------------------------------------
# equiv.sh: eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
# gatesyn ref writes the reference from the RTL. eqcheck then runs in the
# real folder of its output with its inputs one folder below, since it
# refuses paths through links and inputs in its working folder.

set -e
top=$1 netlist=$2 stages=$3 out=$4 threads=$5 extra=$6
shift 6
[ "$1" = "--" ] && shift

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
real=$(realpath "$out")
rm -rf "$real/in"
mkdir -p "$real/in"
cp "$netlist" "$real/in/netlist.v"
cp -r "$stages" "$real/in/stages"

# ---- Reference --------------------------------------------------------------
boxes=""
for lib in $kit/fakeram7_128x64.lib $kit/fakeram_32x46.lib $extra; do
    boxes="$boxes --lib $lib"
done
gatesyn ref --top "$top" --threads "$threads" --lib "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" $boxes \
    -o "$real/in/ref.v" --findings "$real/in/ref.found" "$@" > "$real/ref.log" 2>&1

# ---- Job --------------------------------------------------------------------
libs=""
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs'$kit/asap7sc7p5t_$group', "
    done
done
libs="$libs'$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib', '$kit/fakeram7_128x64.lib', '$kit/fakeram_32x46.lib'"
for lib in $extra; do libs="$libs, '$(realpath "$lib")'"; done
clocks=$(grep -q "cfg_clk" "$real/in/netlist.v" && echo "['core_clk', 'cfg_clk']" || echo "['core_clk']")

cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ "$clocks" != "['core_clk']" ]; then echo "control_rule: off" >> "$real/job.yaml"; fi

# ---- Check ------------------------------------------------------------------
# Only exit 0 passes: 2 is no answer, which is no pass either.
cd "$real"
eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
grep "Verdict" eqcheck.out
