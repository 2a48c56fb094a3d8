#!/bin/sh
set -e
top=$1
netlist=$3
stages=$4
macro_libs=$5
rtl=$6
golden_x=${7:-free}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# Unused spare cells and the buffers of scan paths drive nothing that
# scan_en = 0 leaves read: the copy leaves them out and ties their nets, since
# eqcheck pairs no register with a spare flop
python3 scripts/eq_netlist.py "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=""
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $nldm/asap7sc7p5t_$group"
    done
done
for lib in $macro_libs; do
    libs="$libs $(realpath "$lib")"
done

# Reference: the RTL as word-level cells, macros as boxes
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$top" $lib_flags --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl \
    > "$work/ref.log" 2>&1

# Values that the RTL leaves open (x) are listed; under golden_x: free the
# netlist has to agree whatever they hold, under dont_care they may take any
# value, as in synthesis.
undefined=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$work/in/findings.txt" | tr '\n' ';')
if [ -n "$undefined" ]; then
    echo "eqcheck.sh: the RTL leaves values open ($undefined), golden_x: $golden_x"
fi

# Clocks of the level; with two, the pulse guard is left to sign-off's own
# crossing check
clocks="'clk'"
rule=""
if grep -q "input *pclk" "$work/in/ref.v"; then
    clocks="'clk', 'pclk'"
    rule="control_rule: off"
fi

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib_list']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 300
trace_vcd: difference.vcd
$rule
EOF
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict:" eqcheck.log || tail -5 eqcheck.log
echo "eqcheck.sh: $top, exit ${status:-0} after $(($(date +%s) - start)) s"
exit ${status:-0}
