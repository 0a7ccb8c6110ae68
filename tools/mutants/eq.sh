#!/bin/bash
# ------------------------------------------------------------------------------
# eq.sh  One equivalence job of a mutant
# ------------------------------------------------------------------------------
# eq.sh NAME GOLDEN CANDIDATE JOB_TEMPLATE [eqcheck words..]
# GOLDEN names the reference (base or NAME), CANDIDATE the netlist and hints
# (base or NAME). The job runs in NAME/eq_GOLDEN_CANDIDATE_TEMPLATE with its
# inputs in the folder in/ below.
set -uo pipefail

name=$1
golden=$2
candidate=$3
template=$4
shift 4
src=$(pwd -P)
jobs=${MUTANT_JOBS:-$src/build/mutants}
here=$(cd "$(dirname "$0")" && pwd -P)

run=$jobs/$name/eq_${golden}_${candidate}_$(basename "$template" .yaml)
rm -rf "$run"
mkdir -p "$run/in"
cp "$jobs/$golden/ref/ref.v" "$jobs/$golden/ref/ref.v.boxes" "$run/in/"
cp "$jobs/$candidate/synth/lathe_ras.v" "$run/in/net.v"
cp -r "$jobs/$candidate/synth/hints" "$run/in/hints"

libs=$(cd "$src" && make -s -f "$here/vars.mk" print-EQCHECK_LIBS)
lib_list=$(for lib in $libs; do printf '"%s", ' "$lib"; done | sed 's/, $//')
sed -e "s|@LIBS@|$lib_list|" "$here/$template" > "$run/job.yaml"

cd "$(cd "$run" && pwd -P)"
start=$(date +%s)
eqcheck --config job.yaml "$@" > eqcheck.out 2>&1
status=$?
echo "exit $status in $(( $(date +%s) - start )) s" > exit.txt
cat exit.txt
exit $status
