#!/usr/bin/env bash
# usage: tests/xcheck/run.sh tile|top [NETLIST [TILE_NETLIST]]
set -u

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case "$level" in
  tile) top=vue_tile ;;
  top) top=vue_top ;;
  *) echo "usage: tests/xcheck/run.sh tile|top [NETLIST [TILE_NETLIST]]"; exit 2 ;;
esac

if [ -n "$netlist" ]; then
  view=netlist
  out=build/xcheck/$top-$(basename "$netlist" | sed 's/\.s\?v$//')
else
  view=rtl
  out=build/xcheck/$top-rtl
fi
mkdir -p "$out"
log=$out/sim.log

fail() {
  echo "XCHECK FAIL $top ($view): $1"
  exit 1
}

# KIT CELL MODELS
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
command -v iverilog >/dev/null || fail "iverilog not found"
python3 tests/xcheck/cell_map.py "$out/cells.v" "${models[@]}" || fail "cell map not written"

# DESIGN FILES
if [ "$view" = rtl ]; then
  design=(rtl/pkg/vue_pkg.sv $(ls rtl/common/*.sv))
  design+=($(ls rtl/tile/*.sv))
  [ "$top" = vue_top ] && design+=($(ls rtl/top/*.sv))
else
  design=("$netlist")
  [ -n "$tile_netlist" ] && design+=("$tile_netlist")
fi
[ "$top" = vue_top ] && design+=(views/fakeregfile_128x64.sv)
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done

# BUILD
# The kit models use ifnone on edge paths, which Icarus skips with a "sorry" note; the function is unaffected.
iverilog -g2012 -o "$out/sim.vvp" -s ${top}_xcheck \
  "${design[@]}" tests/xcheck/${top}_xcheck.sv "$out/cells.v" "${models[@]}" \
  > "$out/build.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$out/build.log" | grep -E "error|assert|Abort" | head -40
[ $status -eq 0 ] || fail "Icarus could not build the design (see $out/build.log)"

# RUN
timeout 300 vvp -n "$out/sim.vvp" > "$log" 2>&1
status=$?
grep "^XCHECK" "$log" | head -40
[ $status -eq 0 ] || fail "simulation ended with status $status (see $log)"
grep -q "^XCHECK PASS $top$" "$log" || fail "unknown control outputs or an incomplete run (see $log)"
echo "XCHECK PASS $top ($view)"
