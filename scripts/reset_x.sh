#!/bin/bash
# ------------------------------------------------------------------
# reset_x.sh  Four-state reset simulation and its bad inputs
# ------------------------------------------------------------------
# Usage: scripts/reset_x.sh               the design as it stands
#        scripts/reset_x.sh CASE          one bad input (.sed or .defines)
#        scripts/reset_x.sh --bad-inputs  every tests/cases/reset_x_* case
# Exit 0 passes, 1 is a fault seen in simulation, 2 is a run that could
# not be made or judged. RESET_X_DESIGN, RESET_X_SRC and RESET_X_WORK name
# another design file, the folder that holds its rtl/ and tb/, and the
# work folder, for release 1.1's patched copy.

set -o pipefail
cd "$(dirname "$0")/.." || exit 2

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
TIME_LIMIT_S=900
DESIGN_FILE=${RESET_X_DESIGN:-design.json}
SRC=${RESET_X_SRC:-}
WORK=${RESET_X_WORK:-build/reset_x}

cannot_run() {
    echo "reset_x: cannot run: $*" >&2
    exit 2
}

# ==================================================================
# Bad inputs
# ==================================================================

if [ "$1" = "--bad-inputs" ]; then
    cases=(tests/cases/reset_x_*)
    [ -e "${cases[0]}" ] || cannot_run "no tests/cases/reset_x_* case"
    status=0
    for case in "${cases[@]}"; do
        "$0" "$case" > /dev/null 2>&1
        result=$?
        log=$WORK/$(basename "${case%.*}")/sim.log
        if [ $result -eq 1 ]; then
            echo "reset_x: bad input $case caught: $(grep -m1 '^RESET X FAULT' "$log")"
        elif [ $result -eq 0 ]; then
            echo "reset_x: bad input $case was not caught"
            status=1
        else
            echo "reset_x: bad input $case could not run, see $log"
            status=2
        fi
    done
    exit $status
fi

# ==================================================================
# Sources
# ==================================================================

case_file=$1
name=design
[ -n "$case_file" ] && name=$(basename "${case_file%.*}")
work=$WORK/$name
rm -rf "$work"
mkdir -p "$work" || cannot_run "no folder $work"

rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_FILE") \
    || cannot_run "$DESIGN_FILE unreadable"
[ -n "$rtl_files" ] || cannot_run "$DESIGN_FILE lists no RTL"

# Only the kit's own cell files; its dff.v and empty.v repeat some cells.
cells=("$CELL_MODELS"/asap7sc7p5t_*.v)
[ -e "${cells[0]}" ] || cannot_run "no cell models in $CELL_MODELS"

defines=()
case "$case_file" in
    "")
        ;;
    *.sed)
        target=$SRC$(sed -n 's/^# target: *//p' "$case_file")
        [ -f "$target" ] || cannot_run "$case_file names no RTL file of the design"
        mkdir -p "$work/$(dirname "$target")"
        sed -f "$case_file" "$target" > "$work/$target" || cannot_run "$case_file does not apply"
        cmp -s "$target" "$work/$target" && cannot_run "$case_file changes nothing in $target"
        rtl_files=$(echo "$rtl_files" | sed "s|^$target\$|$work/$target|")
        ;;
    *.defines)
        mapfile -t defines < <(grep -v -e '^#' -e '^ *$' "$case_file")
        [ ${#defines[@]} -gt 0 ] || cannot_run "$case_file defines nothing"
        ;;
    *)
        cannot_run "unknown case $case_file"
        ;;
esac

{
    for cell in "${cells[@]}"; do
        echo "-v $cell"
    done
    echo "$rtl_files"
    ls "$SRC"rtl/models/*.v
    echo "$SRC"tb/reset_x_tb.sv
} > "$work/files.f"

# ==================================================================
# Simulation
# ==================================================================

echo "reset_x: $name, log $work/sim.log"
timeout $TIME_LIMIT_S tools/sim_run.sh "$work/files.f" reset_x_tb "$work/sim.log" "${defines[@]}"
result=$?

[ $result -eq 124 ] && cannot_run "simulation still running after $TIME_LIMIT_S s"
grep -E '^ +[a-z_]+ +[-0-9]+ +[0-9]+$|^ +output ' "$work/sim.log"
grep -m6 '^RESET X FAULT' "$work/sim.log"

if grep -q '^RESET X FAIL' "$work/sim.log"; then
    grep '^RESET X FAIL' "$work/sim.log"
    exit 1
fi
if [ $result -eq 0 ] && [ "$(grep '^RESET X' "$work/sim.log")" = "RESET X PASS" ]; then
    echo "RESET X PASS"
    exit 0
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended with $result and no verdict"
