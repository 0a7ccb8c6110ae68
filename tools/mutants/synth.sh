#!/bin/bash
# ------------------------------------------------------------------------------
# synth.sh  Synthesis of one RTL copy with the project's script
# ------------------------------------------------------------------------------
# synth.sh NAME THREADS: RTL from NAME/rtl (base: the clone's rtl/), netlist,
# stages and hints into NAME/synth.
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
out=$jobs/$name/synth
rm -rf "$out"
mkdir -p "$out"

cd "$src"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=$(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)

export SYNTH_LIBS=$(make -s -f "$here/vars.mk" print-SYNTH_LIBS)
export SYNTH_LEFS=$(make -s -f "$here/vars.mk" print-SYNTH_LEFS)
export SYNTH_VT=$(make -s -f "$here/vars.mk" print-SYNTH_VT)
export SYNTH_THREADS=$threads
export TMPDIR=/tmp

start=$(date +%s)
status=0
gatesyn tools/synth.tcl "$out" constraints/func.sdc $rtl_files > "$out/synth.log" 2>&1 || status=$?
echo "synthesis of $name: exit $status in $(( $(date +%s) - start )) s" | tee "$out/time.txt"
exit $status
