#!/usr/bin/env bash
# usage: tests/netlist/run.sh OUT tile NETLIST | OUT top NETLIST TILE_NETLIST   (a .odb is written out as a netlist first)
set -u

out=${1:-}
level=${2:-}
netlist=${3:-}
tile_netlist=${4:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case "$level" in
  tile) top=vue_tile; tests="latency workload" ;;
  top) top=vue_top; tests="spread workload" ;;
  *) echo "usage: tests/netlist/run.sh OUT tile NETLIST | OUT top NETLIST TILE_NETLIST"; exit 2 ;;
esac

fail() {
  echo "NETLIST FIGURES FAIL $top: $1"
  exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -n "$netlist" ] || fail "no netlist given"
[ "$top" = vue_tile ] || [ -n "$tile_netlist" ] || fail "no tile netlist given"
mkdir -p "$out"
rm -rf "$out"/obj "$out"/*.log "$out"/cells.v

for tool in python3 verilator openroad timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# DATABASES TO NETLISTS
add_netlist() {
  local source=$1
  [ -f "$source" ] || fail "missing file $source"
  case "$source" in
    *.odb)
      local written=$out/$(basename "$source" .odb).v
      SCAN_ODB=$source SCAN_NETLIST=$written timeout 900 openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl \
        > "$out/write_$(basename "$source" .odb).log" 2>&1 || fail "could not write a netlist from $source"
      design+=("$written")
      ;;
    *) design+=("$source") ;;
  esac
}
design=()
add_netlist "$netlist"
[ "$top" = vue_top ] && add_netlist "$tile_netlist"
[ "$top" = vue_top ] && design+=(views/fakeregfile_128x64.sv)

# CELL MODELS
# Combinational and physical cells are the kit's own. Its flops and clock gate are built on UDP tables, which
# Verilator can't read, so the two-state models in sequential_cells.v take their place.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_AO_RVT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_*.v "$cells"/asap7sc7p5t_OA_RVT_*.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_*.v "$cells"/empty.v tests/netlist/sequential_cells.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
python3 tests/xcheck/cell_map.py "$out/cells.v" "${models[@]}" || fail "cell map not written"

# BUILD
# The top's bench puts most of the design into one generated file, which one compiler process builds. In main's run,
# beside the top's sign-off at 12 jobs, that took over 40 minutes and the build's former 2,400 s limit stopped it.
start=$(date +%s)
timeout ${NETLIST_BUILD_TIMEOUT:-5400} verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module ${top}_tb --Mdir "$out/obj" -o bench \
  --build-jobs ${NETLIST_JOBS:-1} -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  tb/vue_ref_pkg.sv tb/${top}_tb.sv "${design[@]}" "$out/cells.v" "${models[@]}" > "$out/build.log" 2>&1
status=$?
grep -E "^%Error" "$out/build.log" | head -20
[ $status -eq 0 ] || fail "Verilator could not build the bench (status $status, see $out/build.log)"
echo "built in $(( $(date +%s) - start )) s"

# RUNS
logs=()
for test in $tests; do
  log=$out/run.test=$test.log
  start=$(date +%s)
  timeout ${NETLIST_RUN_TIMEOUT:-1800} "$out/obj/bench" +test=$test +period_ns=1.176 > "$log" 2>&1
  status=$?
  echo "test=$test: status $status, $(( $(date +%s) - start )) s"
  [ $status -ne 124 ] || fail "test=$test timed out (see $log)"
  logs+=("$log")
done

python3 tests/netlist/figures.py --level $top --limits signoff/$top.limits.toml "${logs[@]}"
