#!/usr/bin/env bash
# usage: tests/scan/run.sh tile NETLIST | top NETLIST TILE_NETLIST   (a .odb is written out as a netlist first)
set -u

level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Time-outs: the top's shift took 76 minutes alone in one thread and 88 beside a 12-thread route, against 90 then, and
# make signoff runs it beside the top's sign-off and the netlist figures; the tile's runs beside the top's flow.
case "$level" in
  tile) top=vue_tile; chains=4; limit=${SCAN_TIMEOUT:-1800} ;;
  top) top=vue_top; chains=36; limit=${SCAN_TIMEOUT:-10800} ;;
  *) echo "usage: tests/scan/run.sh tile NETLIST | top NETLIST TILE_NETLIST"; exit 2 ;;
esac

fail() {
  echo "SCAN FAIL $top: $1"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ "$top" = vue_tile ] || [ -n "$tile_netlist" ] || fail "no tile netlist given"
out=build/scan/$top-$(basename "$netlist" | sed 's/\.\(s\?v\|odb\)$//')
mkdir -p "$out"
rm -f "$out"/lengths.txt "$out"/trace.log "$out"/sim.vvp "$out"/sim.log "$out"/build.log

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# DATABASES TO NETLISTS
add_netlist() {
  local source=$1
  [ -f "$source" ] || fail "missing file $source"
  case "$source" in
    *.odb)
      command -v openroad >/dev/null || fail "openroad not found"
      local written=$out/$(basename "$source" .odb).v
      SCAN_ODB=$source SCAN_NETLIST=$written timeout 600 openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl \
        > "$out/write_$(basename "$source" .odb).log" 2>&1 || fail "could not write a netlist from $source"
      design+=("$written")
      ;;
    *) design+=("$source") ;;
  esac
}
design=()
add_netlist "$netlist"
[ "$top" = vue_top ] && add_netlist "$tile_netlist"
netlists=("${design[@]}")
[ "$top" = vue_top ] && design+=(views/fakeregfile_128x64.sv)
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# KIT CELL MODELS
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing cell model $model"
done
python3 tests/scan/cell_shims.py "$out/cells.v" "${models[@]}" || fail "cell shims not written"

# CHAIN TRACE
# Both synchronizer wrappers name their first flop first_stage.
python3 tests/scan/trace_chains.py --top $top --models "${models[@]}" --sync '*.first_stage$*' \
  --plusargs "$out/lengths.txt" "${netlists[@]}" > "$out/trace.log" 2>&1
trace_status=$?
grep "^TRACE" "$out/trace.log" | head -60
[ -s "$out/lengths.txt" ] || fail "chain trace ended without lengths (see $out/trace.log)"
traced=$(grep -c "^TRACE CHAIN" "$out/trace.log")

# BUILD
iverilog -g2012 -o "$out/sim.vvp" -s ${top}_scan "${design[@]}" tests/scan/scan_shift.sv tests/scan/${top}_scan.sv \
  "$out/cells.v" "${models[@]}" > "$out/build.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$out/build.log" | grep -E -i "error|abort" | head -20
[ $status -eq 0 ] || fail "Icarus could not build the design (see $out/build.log)"

# SHIFT
timeout "$limit" vvp -n "$out/sim.vvp" $(cat "$out/lengths.txt") > "$out/sim.log" 2>&1
status=$?
grep -E "^SCAN (ERROR|CHAIN|SHIFT|TB)" "$out/sim.log" | head -80
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"
[ $trace_status -eq 0 ] || fail "chain trace found faults (see $out/trace.log)"
[ "$traced" -eq $chains ] || fail "$traced chains traced, $chains expected"
grep -q "^SCAN TB PASS$" "$out/sim.log" || fail "shifted data came back wrong or incomplete (see $out/sim.log)"

lengths=$(grep "^SCAN CHAIN" "$out/sim.log" | awk '{print $7}' | paste -sd, -)
total=$(awk '/^TRACE CHAIN/ {sum += $5} END {print sum}' "$out/trace.log")
echo "SCAN PASS $top: $chains chains of $lengths flops, all $total scan flops on exactly one chain"
