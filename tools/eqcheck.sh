#!/bin/sh
set -e
top=$1
netlist=$3
stages=$4
macro_libs=$5
rtl=$6
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# The spare cells drive nothing but the scan inputs of their chains, which
# scan_en = 0 leaves unread: the copy leaves them out and ties their nets.
awk '$1 == "wire" && $2 ~ /^spare_/ { name = $2; sub(/;$/, "", name); spare[name] = 1 }
     !skip && $1 ~ /_ASAP7_75t_/ && $2 ~ /^spare_/ { skip = 1 }
     $1 == "endmodule" { for (net in spare) print " assign " net " = 1'"'"'b0;" }
     !skip { print }
     skip && /\);[ \t]*$/ { skip = 0 }' "$netlist" > "$work/in/net.v"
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
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: [$clocks]
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
$rule
EOF
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit ${status:-0}
