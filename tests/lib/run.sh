#!/bin/sh
# ============================================================================
# run.sh : unit tests of the clock-crossing library
# ============================================================================
# Usage: run.sh [mutants]. LIB names the library folder under test.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/models/lib}
lib=${LIB:-$root/rtl/lib}
tests=$root/tests/lib
mkdir -p "$build"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# Verilator binary: folder, top module, extra options and files
compile() {
  folder=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$top" \
    -Mdir "$folder" "$@" > "$folder.log" 2>&1 && return 0
  tail -5 "$folder.log"
  return 1
}

# One case: label, binary, pass line, plusargs. A hang is cut off and fails.
case_run() {
  label=$1
  binary=$2
  marker=$3
  shift 3
  log="$build/$(echo "$label" | tr ' /.=' '____').log"
  if timeout 300 "$binary" "$@" > "$log" 2>&1 && grep -q "^$marker PASS" "$log"; then
    pass "$label"
  else
    fail "$label"
  fi
}

fifo_files="$lib/wf_sync_bits.sv $lib/wf_async_fifo.sv $tests/tb_async_fifo.sv"
cdc_files="$root/rtl/pkg/wf_pkg.sv $lib/wf_sync_bits.sv $lib/wf_reg_cdc.sv $tests/tb_reg_cdc.sv"
time_files="$lib/wf_sync_bits.sv $lib/wf_time_cross.sv $tests/tb_time_cross.sv"
pulse_files="$lib/wf_sync_bits.sv $lib/wf_reset_sync.sv $lib/wf_pulse_sync.sv $tests/tb_pulse_sync.sv"

# Clock periods in ns: word 10, cluster 11.111, sdram 8, osc and ts 25
fifo_cases() {
  for depth in 4 9; do
    if compile "$build/fifo$depth" tb_async_fifo -GADDR_WIDTH=$depth $fifo_files; then
      for pair in "10.003 11.111" "11.111 8.0" "8.0 10.0" "5.0 27.0" "27.0 5.0"; do
        set -- $pair
        case_run "async_fifo depth $depth write $1 read $2" "$build/fifo$depth/Vtb_async_fifo" \
          tb_async_fifo +wr_period=$1 +rd_period=$2 +rounds=60
      done
    else
      fail "async_fifo depth $depth build"
    fi
  done
}

cdc_cases() {
  if compile "$build/cdc" tb_reg_cdc $cdc_files; then
    for part in access domain_reset reset_during timeout host_reset; do
      for period in 25.0 10.003 11.111 8.0 50.0; do
        case_run "reg_cdc $part domain $period" "$build/cdc/Vtb_reg_cdc" tb_reg_cdc \
          +part=$part +dom_period=$period
      done
    done
  else
    fail "reg_cdc build"
  fi
}

time_cases() {
  if compile "$build/time" tb_time_cross $time_files; then
    for period in 10.003 11.111 5.0 22.0; do
      for start in 00FFFFFF00 7FFFFFFFF000; do
        case_run "time_cross destination $period start $start" "$build/time/Vtb_time_cross" \
          tb_time_cross +dst_period=$period +start=$start
      done
    done
  else
    fail "time_cross build"
  fi
}

pulse_cases() {
  if compile "$build/pulse" tb_pulse_sync $pulse_files; then
    for pair in "25.0 25.013" "10.003 11.111" "25.0 10.0" "10.0 25.0"; do
      set -- $pair
      for part in traffic reset; do
        case_run "pulse_sync $part source $1 destination $2" "$build/pulse/Vtb_pulse_sync" \
          tb_pulse_sync +part=$part +src_period=$1 +dst_period=$2
      done
    done
  else
    fail "pulse_sync build"
  fi
}

# ----------------------------------------------------------------------------
# Planted faults: each copy of the library carries one, and some case of the
# module's own test must fail
# ----------------------------------------------------------------------------

# The fault is given as the text to change and its replacement, and further
# pairs may follow for other forms of the same line
mutant() {
  number=$1
  file=$2
  cases=$3
  shift 3
  folder="$build/mutant$number"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root"/rtl/lib/*.sv "$folder/"
  python3 - "$folder/$file" "$@" <<'EOF'
import sys
path = sys.argv[1]
pairs = list(zip(sys.argv[2::2], sys.argv[3::2]))
text = open(path).read()
found = [(old, new) for old, new in pairs if text.count(old) == 1]
if len(found) != 1:
    sys.exit(f"{path}: no single place to plant the fault")
open(path, "w").write(text.replace(*found[0]))
EOF
  if [ $? -ne 0 ]; then
    fail "mutant $number not planted"
    return
  fi
  BUILD="$folder/build" LIB="$folder" "$0" only "$cases" > "$folder/results"
  baseline "$cases"
  caught=$(grep '^FAIL ' "$folder/results" | sed 's/^FAIL //' | grep -c -x -F -f "$build/baseline_$cases")
  if ! grep -q ' passed, ' "$folder/results"; then
    fail "mutant $number in $file: no result"
  elif [ "$caught" -gt 0 ]; then
    pass "mutant $number in $file caught by $caught case(s)"
  else
    fail "mutant $number in $file missed"
  fi
}

# Cases of one suite that pass on the library as committed
baseline() {
  if [ ! -s "$build/baseline_$1" ]; then
    BUILD="$build/baseline/$1" LIB="$root/rtl/lib" "$0" only "$1" | grep '^PASS ' | sed 's/^PASS //' \
      > "$build/baseline_$1"
  fi
}

if [ "$1" = only ]; then
  "$2"_cases
elif [ "$1" = mutants ]; then
  rm -f "$build"/baseline_*
  mutant 1 wf_async_fifo.sv fifo "wr_room <= wr_run && (wr_level" "wr_room <= (wr_level"
  mutant 2 wf_async_fifo.sv fifo "(wr_level <= pointer_t'(DEPTH - 2))" "(wr_level <= pointer_t'(DEPTH))"
  mutant 3 wf_async_fifo.sv fifo "assign zero = (request && peer_ack_seen) || peer_request_seen;" \
    "assign zero = peer_request_seen;"
  mutant 4 wf_async_fifo.sv fifo "return value ^ (value >> 1);" "return value;"
  mutant 5 wf_reg_cdc.sv cdc "wait_count == 8'(TIMEOUT)" "wait_count == 8'(TIMEOUT - 100)"
  mutant 6 wf_reg_cdc.sv cdc "if (dom_in_reset || ack_at_host) begin" "if (1'b0) begin" \
    "host_start && !host_rst && !dom_in_reset && !open_access;" "host_start && !host_rst;"
  mutant 7 wf_reg_cdc.sv cdc "if (capture) begin" "if (dom_req.stb) begin" \
    "if (capture) reply_data <= dom_rdata;" "if (dom_req.stb) reply_data <= dom_rdata;"
  mutant 8 wf_time_cross.sv time "decoded_next[i] = decoded_next[i+1] ^ lower_gray[i];" \
    "decoded_next[i] = lower_gray[i];"
  mutant 9 wf_time_cross.sv time "dst_time   <= decoded;" "dst_time   <= decoded - 48'd3;"
  mutant 10 wf_pulse_sync.sv pulse "assign dst_pulse = toggle_sync ^ toggle_seen;" \
    "assign dst_pulse = toggle_sync & ~toggle_seen;" \
    "assign dst_pulse = (toggle_sync[1] ^ toggle_seen)" "assign dst_pulse = (toggle_sync[1] & ~toggle_seen)"
else
  fifo_cases
  cdc_cases
  time_cases
  pulse_cases
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
