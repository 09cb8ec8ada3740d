#!/bin/sh
# ============================================================================
# run.sh : clock switch simulation of clk_mux
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/clk_switch}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts with the asap7 platform}/platforms/asap7/verilog/stdcell

files="$here/clk_switch_tb.sv $root/rtl/clk_mux.sv
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

for file in $files; do
  test -f "$file" || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$build"
cd "$build"

# Another simulator can be named in SIM_RUN. It is called with the top and the
# files, and must build, run and exit non-zero on failure.
if [ -n "${SIM_RUN:-}" ]; then
  $SIM_RUN --top clk_switch_tb $files
  exit $?
fi

# Kit cell models carry specify blocks and old-style code, so their warnings are off
verilator --binary --timing -j 4 --Mdir obj_dir --top-module clk_switch_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $files >build.log 2>&1 \
  || { tail -20 build.log; echo "FAIL: build"; exit 1; }
./obj_dir/Vclk_switch_tb | tee sim.log
grep -qx PASS sim.log
