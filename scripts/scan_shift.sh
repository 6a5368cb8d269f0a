#!/usr/bin/env bash
# Scan shift simulation through every chain of the tile's and the top's netlists (Verilator)
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scan_shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

newest() {
  local results=$1
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      echo "$results/$stage.odb"
      return
    fi
  done
  echo "$results/3_place.odb"
}

# Arguments: the tile's and the top's netlist, each an .odb or a Verilog file
tile=${1:-$(newest build/bcu_tile/results/asap7/bcu_tile/base)}
top=${2:-$(newest build/bcu_top/results/asap7/bcu_top/base)}

for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "tool: $tool not found"
done
[ -f "$tile" ] || fail "no tile netlist $tile"
[ -f "$top" ] || fail "no top netlist $top"

rm -rf "$out/tile" "$out/top" "$out/cells.v" "$out/cells.log" "$out/physical.v"
mkdir -p "$out/tile" "$out/top"
start=$SECONDS
echo "tile: $tile"
echo "top: $top"

# Netlists
netlist() {
  local source=$1
  local target=$2
  if [[ $source == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\nexit\n' "$source" "$target" \
      | timeout 600 openroad -no_init -threads 1 > "$target.log" 2>&1 || fail "tool: openroad could not write $target"
  else
    cp "$source" "$target"
  fi
}

netlist "$tile" "$out/tile/netlist.v"
netlist "$top" "$out/top/netlist.v"

# Cell models from the kit's Liberty at run time. Yosys leaves out the clock gate, whose model is our own.
libraries=()
for vt in LVT RVT SLVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group $vt Liberty in $platform/lib/NLDM"
    libraries+=("read_liberty -ignore_miss_func $file;")
  done
done
timeout 600 yosys -q -p "${libraries[*]} write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "tool: yosys could not read the Liberty ($out/cells.log)"

# Physical cells without a model get an empty one, and any other cell without a model is a miss
defined=$(cat "$out/cells.v" tb/models/*.sv | sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat "$out/tile/netlist.v" "$out/top/netlist.v" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) \+[\\A-Za-z_].*(.*/\1/p' \
  | grep -v -x -e input -e output -e wire -e module -e assign -e bcu_tile | sort -u)
: > "$out/physical.v"
for master in $(comm -13 <(echo "$defined") <(echo "$used")); do
  if [[ $master =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    printf 'module %s;\nendmodule\n' "$master" >> "$out/physical.v"
  else
    fail "no model for cell $master"
  fi
done
models=("$out/cells.v" "$out/physical.v" tb/models/ICGx1_ASAP7_75t_L.sv tb/models/ICGx4_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv)

# Chains as stitched in the netlists, with every scan flop on exactly one
python3 tb/scan_shift/scan_chains.py "$out/tile/netlist.v" --top bcu_tile --cells "${models[@]}" \
  --json "$out/tile/chains.json" --memory "$out/tile/expected.mem" > "$out/tile/trace.log" 2>&1
status=$?
tail -n 8 "$out/tile/trace.log"
[ $status -eq 0 ] || fail "tile chains ($out/tile/trace.log)"

python3 tb/scan_shift/scan_chains.py "$out/top/netlist.v" --top bcu_top --cells "${models[@]}" \
  --block "$out/tile/chains.json" --json "$out/top/chains.json" --memory "$out/top/expected.mem" \
  > "$out/top/trace.log" 2>&1
status=$?
tail -n 8 "$out/top/trace.log"
[ $status -eq 0 ] || fail "top chains ($out/top/trace.log)"

# Shift through each level, in the order tile, top
failed=0
for level in tile top; do
  dir=$out/$level
  chains=$(wc -l < "$dir/expected.mem")
  longest=$(python3 -c 'import sys; print(max(int(line, 16) & 0x7fffffff for line in open(sys.argv[1])))' "$dir/expected.mem")
  window=$((longest + 64))
  sources=("${models[@]}" "$out/tile/netlist.v")
  [ $level = top ] && sources+=("$dir/netlist.v")

  level_start=$SECONDS
  timeout 3600 verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -GCHAINS="$chains" -GWINDOW="$window" -Mdir "$dir/obj" -o simulation \
    "${sources[@]}" "tb/scan_shift/${level}_dut.sv" tb/scan_shift/scan_shift_tb.sv > "$dir/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 20 "$dir/build.log"
    echo "FAIL scan_shift $level: tool: verilator stopped with status $status ($dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  build_time=$((SECONDS - level_start))

  timeout 1800 "$dir/obj/simulation" +expected="$dir/expected.mem" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$dir/shift.log" 2>&1
  status=$?
  grep -e '^chain' -e '^FAIL' -e '^PASS' "$dir/shift.log"
  echo "$level: build $build_time s, shift $((SECONDS - level_start - build_time)) s"
  if [ $status -ne 0 ] || ! grep -q '^PASS scan_shift' "$dir/shift.log" || grep -q '^FAIL' "$dir/shift.log"; then
    echo "FAIL scan_shift $level ($dir/shift.log)"
    failed=$((failed + 1))
  fi
done

echo "scan_shift: $((SECONDS - start)) s"
[ $failed -eq 0 ] || fail "$failed of 2 levels"
echo "PASS scan_shift: tile and top, every chain"
