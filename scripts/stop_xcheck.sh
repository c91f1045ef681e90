#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stop_xcheck.sh    Four-state clock stop simulation of a netlist
# ----------------------------------------------------------------------------

set -uo pipefail

fail() {
  echo "FAIL stop_xcheck: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/stop_xcheck.sh NETLIST [BUILD_FOLDER] [PLUSARGS...]"
netlist=$1
build=${2:-${OUT:-build/flow}/stop_xcheck}
shift $(( $# >= 2 ? 2 : 1 ))

here=$(cd "$(dirname "$0")" && pwd)
bench=$here/stop_xcheck_tb.v
time_limit=${STOP_XCHECK_SECONDS:-600}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp sed timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$netlist" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -s "$file" ] || fail "missing $file"
done
grep -q "^module grafton_csync(" "$netlist" || fail "$netlist holds no module grafton_csync"

mkdir -p "$build" || fail "cannot make $build"

# The kit's SRAM model prints every access, states no time unit and reads its
# memory array before declaring it, which Icarus refuses. The copy is quiet,
# takes the testbench's unit and declares the array first.
sed -e '1i `timescale 1ns/1ps' \
    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram" > "$build/sram_quiet.v"
[ "$(grep -c -e 'parameter VERBOSE = 0 ;' -e '^reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' "$build/sram_quiet.v")" -eq 2 ] \
  || fail "the SRAM model no longer has the expected VERBOSE parameter and memory array"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$build/sram_quiet.v")" -eq 1 ] || fail "the SRAM model's array was not moved"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)

# Flops get a unit delay, so gated clocks never race their own data
timeout "$time_limit" iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s stop_xcheck_tb \
  -o "$build/stop_xcheck.vvp" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$build/sram_quiet.v" "$netlist" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$build/compile.log"
  fail "iverilog stopped with status $status (log $build/compile.log)"
fi
built=$(date +%s)

timeout "$time_limit" vvp -n "$build/stop_xcheck.vvp" "$@" > "$build/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "stop_xcheck|^FIGURE" "$build/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log $build/run.log)"

echo "stop_xcheck: build $(( built - start )) s, simulation $(( finished - built )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -q "^FAIL" "$build/run.log" && fail "unknown or wrong outputs in $netlist (log $build/run.log)"
[ "$(grep -c '^PASS stop_xcheck' "$build/run.log")" -eq 1 ] || fail "the simulation gave no verdict (log $build/run.log)"
[ "$(grep -c '^FIGURE stop_unknown_outputs 0$' "$build/run.log")" -eq 1 ] || fail "no unknown-output figure of 0 (log $build/run.log)"
echo "PASS stop_xcheck: $netlist"
