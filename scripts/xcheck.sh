#!/bin/sh
# four-state run with the kit's cell models: no control output may be unknown after reset
set -eu
cd "$(dirname "$0")/.."

if [ -z "${PDK_ROOT:-}" ]; then
  echo "XCHECK FAIL: PDK_ROOT is not set"
  exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
out=build/xcheck
mkdir -p "$out"

# the synthesized netlist with the kit's cell models, since icarus refuses a part select of a
# variably indexed element that the post-processor's RTL uses
netlist=${1:-build/flow/synth/prml.v}
if [ ! -f "$netlist" ]; then
  echo "XCHECK FAIL: no netlist at $netlist"
  exit 1
fi

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s prml_xcheck_tb -o "$out/xcheck.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
    "$netlist" tb/prml_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  echo "XCHECK FAIL: compile"
  exit 1
fi

status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
grep "^XCHECK" "$out/xcheck.log" || true
if [ "$status" -ne 0 ] || [ "$(grep '^XCHECK' "$out/xcheck.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck failed, see $out/xcheck.log"
  exit 1
fi
echo "xcheck passed"
