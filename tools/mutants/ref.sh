#!/bin/bash
# ------------------------------------------------------------------------------
# ref.sh  Equivalence reference of one RTL copy
# ------------------------------------------------------------------------------
# ref.sh NAME: NAME/rtl (base: the clone's rtl/) into NAME/ref/ref.v, with its
# boxes and findings.
set -euo pipefail

name=$1
src=$(pwd -P)
jobs=${MUTANT_JOBS:-$src/build/mutants}
here=$(cd "$(dirname "$0")" && pwd -P)

if [ "$name" = base ]; then
    rtl_dir=$src/rtl
else
    rtl_dir=$jobs/$name/rtl
fi
out=$jobs/$name/ref
rm -rf "$out"
mkdir -p "$out"

cd "$src"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=$(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)
libs=$(make -s -f "$here/vars.mk" print-SYNTH_LIBS)

gatesyn ref --top lathe_ras $(for lib in $libs; do echo --lib $lib; done) \
    --findings "$out/ref.findings" -o "$out/ref.v" $rtl_files > "$out/ref.log" 2>&1
