#!/bin/bash
# ------------------------------------------------------------------------------
# unit.sh  Reference and synthesis with the units outside a claim boxed
# ------------------------------------------------------------------------------
# unit.sh NAME SET THREADS: NAME/rtl (base: the clone's rtl/) into NAME/ref_SET
# and NAME/synth_SET. SET gives the units that stay and whether the count
# RAM is its behavioural model.
set -euo pipefail

name=$1
set_name=$2
threads=$3
src=$(pwd -P)
jobs=${MUTANT_JOBS:-$src/build/mutants}
here=$(cd "$(dirname "$0")" && pwd -P)

lanes="ras_rd_lane ras_rs_dec ras_lane_ctl ras_line_buf ras_rs_enc ras_wr_lane ras_rsp"
case $set_name in
    count)   boxed="ras_host ras_copy_window ras_sched ras_scrub $lanes"; ram_model=0 ;;
    host)    boxed="ras_csr ras_spare ras_copy_window ras_sched ras_scrub $lanes"; ram_model=0 ;;
    ram)     boxed="ras_host ras_copy_window ras_sched ras_scrub $lanes"; ram_model=1 ;;
    *)       echo "unknown set $set_name"; exit 1 ;;
esac

if [ "$name" = base ]; then
    rtl_dir=$src/rtl
else
    rtl_dir=$jobs/$name/rtl
fi

cd "$src"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=$(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)
libs=$(make -s -f "$here/vars.mk" print-SYNTH_LIBS)
lefs=$(make -s -f "$here/vars.mk" print-SYNTH_LEFS)
if [ $ram_model = 1 ]; then
    rtl_files="$rtl_dir/models/fakeram7_256x32.v $rtl_files"
    libs=$(echo $libs | tr ' ' '\n' | grep -v fakeram7_256x32 | tr '\n' ' ')
    lefs=$(echo $lefs | tr ' ' '\n' | grep -v fakeram7_256x32 | tr '\n' ' ')
fi

# Reference
ref=$jobs/$name/ref_$set_name
rm -rf "$ref"
mkdir -p "$ref"
gatesyn ref --top lathe_ras $(for lib in $libs; do echo --lib $lib; done) \
    $(for module in $boxed; do echo --blackbox $module; done) --boxes-by-parameters \
    --findings "$ref/ref.findings" -o "$ref/ref.v" $rtl_files > "$ref/ref.log" 2>&1

# Synthesis
out=$jobs/$name/synth_$set_name
rm -rf "$out"
mkdir -p "$out"
export SYNTH_LIBS="$libs" SYNTH_LEFS="$lefs" BOXED="$boxed" RAM_MODEL=$ram_model
export SYNTH_VT=$(make -s -f "$here/vars.mk" print-SYNTH_VT)
export SYNTH_THREADS=$threads
export TMPDIR=/tmp
start=$(date +%s)
status=0
gatesyn "$here/synth_boxed.tcl" "$out" constraints/func.sdc $rtl_files > "$out/synth.log" 2>&1 || status=$?
echo "synthesis of $name, set $set_name: exit $status in $(( $(date +%s) - start )) s" | tee "$out/time.txt"
exit $status
