#!/bin/bash
# ------------------------------------------------------------------------------
# model.sh  Reference and synthesis with the count RAM's model
# ------------------------------------------------------------------------------
# model.sh NAME THREADS: NAME/rtl (base: the clone's rtl/) with the 256x32
# macro replaced by its behavioural model, into NAME/ref_model and
# NAME/synth_model. The other macros stay library cells.
set -euo pipefail

name=$1
threads=$2
src=$(pwd -P)
jobs=${MUTANT_JOBS:-$src/build/mutants}
here=$(cd "$(dirname "$0")" && pwd -P)

if [ "$name" = base ]; then
    rtl_dir=$src/rtl
else
    rtl_dir=$jobs/$name/rtl
fi

cd "$src"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files="$rtl_dir/models/fakeram7_256x32.v $(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)"
libs=$(make -s -f "$here/vars.mk" print-SYNTH_LIBS | tr ' ' '\n' | grep -v fakeram7_256x32 | tr '\n' ' ')
lefs=$(make -s -f "$here/vars.mk" print-SYNTH_LEFS | tr ' ' '\n' | grep -v fakeram7_256x32 | tr '\n' ' ')

# Reference
ref=$jobs/$name/ref_model
rm -rf "$ref"
mkdir -p "$ref"
gatesyn ref --top lathe_ras $(for lib in $libs; do echo --lib $lib; done) \
    --findings "$ref/ref.findings" -o "$ref/ref.v" $rtl_files > "$ref/ref.log" 2>&1

# Synthesis
out=$jobs/$name/synth_model
rm -rf "$out"
mkdir -p "$out"
export SYNTH_LIBS="$libs" SYNTH_LEFS="$lefs"
export SYNTH_VT=$(make -s -f "$here/vars.mk" print-SYNTH_VT)
export SYNTH_THREADS=$threads
export TMPDIR=/tmp
start=$(date +%s)
status=0
gatesyn "$here/synth_ram_model.tcl" "$out" constraints/func.sdc $rtl_files > "$out/synth.log" 2>&1 || status=$?
echo "synthesis of $name with the RAM model: exit $status in $(( $(date +%s) - start )) s" | tee "$out/time.txt"
exit $status
