#!/usr/bin/env bash
# ============================================================================
# run.sh : reset check on its good, bad and unreadable cases
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset-check/cases}
cases=$root/tests/cases
check=$root/tools/reset_check.py
mkdir -p "$build"

for tool in yosys python3; do
    command -v "$tool" > /dev/null || { echo "FAIL reset cases: $tool not found"; exit 1; }
done
[ -f "${ECP5_BB:-}" ] || { echo "FAIL reset cases: ECP5_BB must name the ECP5 cell library"; exit 1; }

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# ============================================================================
# Netlists
# ============================================================================

for design in reset_good reset_bad; do
    yosys -q -l "$build/$design.log" -p "read_slang $ECP5_BB $cases/reset_parts.sv $cases/$design.sv \
        --top $design; hierarchy -check -top $design; proc; flatten; opt_clean; \
        write_json $build/$design.json" > /dev/null 2>&1 ||
        { tail -5 "$build/$design.log"; echo "FAIL reset cases: elaboration of $design"; exit 1; }
done

# One run: label, design, table, expected exit status, then a file of expected
# flagged registers or a line the report must hold
run_case() {
    local label=$1 design=$2 domains=$3 want_status=$4 want=$5 status
    python3 "$check" "$build/$design.json" --top "$design" --table "$domains" \
        --list "$build/$label.list" > "$build/$label.out" 2>&1
    status=$?
    if [ "$status" -ne "$want_status" ]; then
        tail -3 "$build/$label.out"
        fail "$label (exit $status, expected $want_status)"
    elif [ -f "$want" ] && ! diff "$want" "$build/$label.list" > "$build/$label.diff"; then
        cat "$build/$label.diff"
        fail "$label (flagged registers differ)"
    elif [ ! -f "$want" ] && ! grep -qF -- "$want" "$build/$label.out"; then
        tail -3 "$build/$label.out"
        fail "$label (no line '$want')"
    else
        pass "$label"
    fi
}

table=$cases/reset_cases.domains

# ============================================================================
# Cases
# ============================================================================

run_case good reset_good "$table" 0 "0 registers flagged"
run_case bad  reset_bad  "$table" 1 "$cases/reset_bad.expected"

# Without the device line, the held fast value read in the word domain is flagged
grep -v "^device" "$table" > "$build/no_device.domains"
echo "word_epoch[7:0] word D rst_device_fast fast" > "$build/no_device.expected"
run_case no_device reset_good "$build/no_device.domains" 1 "$build/no_device.expected"

# A check that cannot run fails: a clock missing from the table, a table clock
# that clocks nothing, a reset that is no reset synchronizer, an unknown cell
grep -v "clk_word" "$table" | grep -v "rst_word" > "$build/no_word.domains"
run_case no_word reset_good "$build/no_word.domains" 2 "which is no clock of the table"

{ cat "$table"; echo "clock  spare  host_start"; } > "$build/spare.domains"
run_case spare_clock reset_good "$build/spare.domains" 2 "table clocks that clock nothing: spare"

sed 's/^reset  host   rst_host/reset  host   host_toggle/' "$table" > "$build/not_reset.domains"
run_case not_reset reset_good "$build/not_reset.domains" 2 "host_toggle is not the output of a reset synchronizer"

python3 - "$build/reset_good.json" "$build/latch.json" << 'PYTHON'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["reset_good"]["cells"]
next(cell for cell in cells.values() if cell["type"] == "$dff")["type"] = "$dlatch"
json.dump(netlist, open(sys.argv[2], "w"))
PYTHON
python3 "$check" "$build/latch.json" --top reset_good --table "$table" > "$build/latch.out" 2>&1
status=$?
if [ "$status" -eq 2 ] && grep -qF "unknown cell types: \$dlatch" "$build/latch.out"; then
    pass "unknown_cell"
else
    fail "unknown_cell (exit $status)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
