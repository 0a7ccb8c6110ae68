#!/bin/bash
# ------------------------------------------------------------------
# scan_flush.sh  Scan shift flush of every chain of a netlist
# ------------------------------------------------------------------
# Usage: scripts/scan_flush.sh [NETLIST]               the netlist as it stands
#        scripts/scan_flush.sh --case CASE [NETLIST]   one bad input (.sed)
#        scripts/scan_flush.sh --bad-inputs [NETLIST]  every tests/cases/scan_flush_* case
# NETLIST is build/pnr/6_final.v unless given. Exit 0 passes, 1 is a
# fault seen in the trace or the simulation, 2 is a run that could not
# be made or judged.

set -o pipefail
cd "$(dirname "$0")/.." || exit 2

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
TRACE_LIMIT_S=300
SIM_LIMIT_S=600

cannot_run() {
    echo "scan_flush: cannot run: $*" >&2
    exit 2
}

mode=netlist
case_file=
case "$1" in
    --bad-inputs)
        mode=bad_inputs
        shift
        ;;
    --case)
        mode=case
        case_file=$2
        shift 2 || cannot_run "--case needs a case file"
        ;;
esac
[ $# -le 1 ] || cannot_run "unexpected arguments: $*"
netlist=${1:-build/pnr/6_final.v}
[ -s "$netlist" ] || cannot_run "no netlist $netlist"

# ==================================================================
# Bad inputs
# ==================================================================

if [ $mode = bad_inputs ]; then
    cases=(tests/cases/scan_flush_*.sed)
    [ -e "${cases[0]}" ] || cannot_run "no tests/cases/scan_flush_* case"
    mkdir -p build/scan_flush || cannot_run "no folder build/scan_flush"
    status=0
    for case in "${cases[@]}"; do
        log=build/scan_flush/$(basename "${case%.*}").log
        start=$SECONDS
        "$0" --case "$case" "$netlist" > "$log" 2>&1
        result=$?
        took=$((SECONDS - start))
        if [ $result -eq 1 ]; then
            echo "scan_flush: bad input $case caught in $took s:"
            grep -m2 '^SCAN CHAIN.*FAIL' "$log" | sed 's/^/    /'
        elif [ $result -eq 0 ]; then
            echo "scan_flush: bad input $case was not caught, see $log"
            [ $status -eq 0 ] && status=1
        else
            echo "scan_flush: bad input $case could not run, see $log"
            status=2
        fi
    done
    exit $status
fi

# ==================================================================
# Netlist
# ==================================================================

name=design
[ -n "$case_file" ] && name=$(basename "${case_file%.*}")
work=build/scan_flush/$name
rm -rf "$work"
mkdir -p "$work/cells" || cannot_run "no folder $work"
start=$SECONDS

if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || cannot_run "no case $case_file"
    sed -f "$case_file" "$netlist" > "$work/netlist.v" || cannot_run "$case_file does not apply"
    cmp -s "$netlist" "$work/netlist.v" && cannot_run "$case_file changes nothing in $netlist"
    netlist=$work/netlist.v
fi

echo "scan_flush: $name, netlist $netlist, log $work/sim.log"

# ==================================================================
# Chains
# ==================================================================

timeout $TRACE_LIMIT_S tclsh scripts/scan_trace.tcl "$netlist" "$work/chains.sv" "$work/trace.rpt"
traced=$?
[ $traced -eq 124 ] && cannot_run "trace still running after $TRACE_LIMIT_S s"
[ $traced -le 1 ] || cannot_run "the netlist could not be traced"
chains=$(wc -l < "$work/trace.rpt")
[ "$chains" -gt 0 ] || cannot_run "the trace found no chain"

# ==================================================================
# Cell models
# ==================================================================

# The kit has simulation models of its RVT cells only. The LVT and SLVT
# cells of the layout have the same functions, so each model file is
# copied once per Vt with the cell names' suffix changed.
cells=("$CELL_MODELS"/asap7sc7p5t_*.v)
[ -e "${cells[0]}" ] || cannot_run "no cell models in $CELL_MODELS"
for cell in "${cells[@]}"; do
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cell" > "$work/cells/$(basename "${cell%.v}")_$vt.v" \
            || cannot_run "cell models of Vt $vt not written"
    done
done

{
    for cell in "${cells[@]}" "$work"/cells/*.v; do
        echo "-v $cell"
    done
    ls rtl/models/*.v
    echo "$netlist"
    echo "$work/chains.sv"
    echo tb/scan_flush_tb.sv
} > "$work/files.f"

# ==================================================================
# Simulation
# ==================================================================

timeout $SIM_LIMIT_S tools/sim_run.sh "$work/files.f" scan_flush_tb "$work/sim.log"
result=$?
[ $result -eq 124 ] && cannot_run "simulation still running after $SIM_LIMIT_S s"

grep -E '^(shift:|SCAN CHAIN)' "$work/sim.log"
lines=$(grep -c '^SCAN CHAIN' "$work/sim.log")
took=$((SECONDS - start))

if grep -q '^SCAN FLUSH FAIL' "$work/sim.log"; then
    grep '^SCAN FLUSH FAIL' "$work/sim.log"
    echo "scan_flush: $took s"
    exit 1
fi
if [ $result -eq 0 ] && [ $traced -eq 0 ] && [ "$lines" -eq "$chains" ] \
    && grep -qx "SCAN FLUSH PASS: $chains of $chains chains" "$work/sim.log"; then
    echo "SCAN FLUSH PASS: $chains of $chains chains"
    echo "scan_flush: $took s"
    exit 0
fi
tail -20 "$work/sim.log" >&2
cannot_run "simulation ended with $result and no verdict for $chains chains"
