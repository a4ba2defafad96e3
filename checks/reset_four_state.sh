#!/usr/bin/env bash
set -euo pipefail

level=$1
folder=$2
patch_file=${3:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
case $level in
  force_tile) bench=checks/reset_four_state_tile.sv; module=reset_four_state_tile ;;
  srf_engine) bench=checks/reset_four_state_top.sv; module=reset_four_state_top ;;
  *) echo "reset_four_state: unknown level $level" >&2; exit 1 ;;
esac
for tool in iverilog vvp python3 patch; do
  command -v $tool >/dev/null || { echo "reset_four_state: $tool is not installed" >&2; exit 1; }
done

# a copy of the RTL, patched for the bad case
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
if [[ -n $patch_file ]]; then
  patch --batch --forward -p1 -d "$folder" < "$patch_file"
fi
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json)

# the kit's SRAM model without its specify block, which Icarus does not parse
sed '/^ *specify/,/endspecify/d' "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$folder/fakeram_256x128.v"
grep -q '^module fakeram_256x128' "$folder/fakeram_256x128.v"

iverilog -g2012 -o "$folder/bench.vvp" -s $module $(for file in $files; do echo "$folder/$file"; done) \
  tb/models/ICGx1_ASAP7_75t_L.sv "$folder/fakeram_256x128.v" $bench > "$folder/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$folder/compile.log" | head -20
       echo "reset_four_state: $level does not compile" >&2
       exit 1; }
status=0
timeout 300 vvp -n "$folder/bench.vvp" > "$folder/run.log" 2>&1 || status=$?
cat "$folder/run.log"
if [[ $status -ne 0 ]]; then
  echo "reset_four_state: $level stopped with status $status" >&2
  exit 1
fi
if [[ $(grep -c '^reset_four_state: ' "$folder/run.log") -ne $(grep -vc '\$finish called' "$folder/run.log") ]]; then
  echo "reset_four_state: $level printed lines that are not the bench's" >&2
  exit 1
fi
grep -qx 'reset_four_state: PASS' "$folder/run.log" || { echo "reset_four_state: $level FAIL" >&2; exit 1; }
echo "reset_four_state: $level PASS"
