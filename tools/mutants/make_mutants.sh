#!/bin/bash
# ------------------------------------------------------------------------------
# make_mutants.sh  Mutated copies of rtl/ for the three survivors
# ------------------------------------------------------------------------------
set -euo pipefail

src=$(pwd -P)
jobs=${MUTANT_JOBS:-$src/build/mutants}
here=$(cd "$(dirname "$0")" && pwd -P)

# Apply one edit to a fresh copy, and fail unless exactly one line changed.
mutate() {
    local name=$1 file=$2 old=$3 new=$4
    rm -rf "$jobs/$name/rtl"
    mkdir -p "$jobs/$name"
    cp -r "$src/rtl" "$jobs/$name/rtl"
    python3 - "$jobs/$name/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches of the original line")
open(path, "w").write(text.replace(old, new))
PY
    (cd "$jobs/$name" && diff -u "$src/rtl/$file" "rtl/$file" > mutant.diff || true)
    test "$(grep -c '^[-+][^-+]' "$jobs/$name/mutant.diff")" -eq 2
}

# seed 2, mutant 4
mutate s2_m4 ras_spare.v \
    'count_req_valid & (~request_seen_q | (count_req_id != request_seen_id_q));' \
    "count_req_valid & (~1'b1 | (count_req_id != request_seen_id_q));"

# seed 3, mutant 22
mutate s3_m22 ras_sram_256x32.v \
    '    .clk     (clk),' \
    '    .clk     (~clk),'

# seed 3, mutant 102
mutate s3_m102 ras_host.v \
    'wire h1_fill   = h1_valid_q & h1_write_q & (h1_state_q == WRITE_FILL);' \
    "wire h1_fill   = 1'b1 & (h1_state_q == WRITE_FILL);"
