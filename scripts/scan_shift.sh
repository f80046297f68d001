#!/bin/bash
# Scan shift simulation of a reorder_engine netlist in Icarus
# Usage: scan_shift.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
log=$work/scan_shift.log

# inputs
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$root"/rtl/models/*.sv)
for file in "$netlist" "${models[@]}" "$root/tb/scan_shift_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# The platform ships behavioural models of the RVT cells only. The L and SL cells have the same function, so
# the netlist copy names their RVT twins.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist_rvt.v"
flops=$(grep -cE '^\s*SDFH\w+_ASAP7_75t_\w+\s' "$work/netlist_rvt.v" || true)
echo "scan_shift: $flops scan flops in $netlist"

rm -f "$work/scan_shift.vvp"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "${models[@]}" "$work/netlist_rvt.v" \
  "$root/tb/scan_shift_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
  echo "SCAN FAIL: the netlist did not compile"
  exit 1
fi
vvp -n "$work/scan_shift.vvp" +flops="$flops" | tee "$log"
if ! tail -n 3 "$log" | grep -q '^SCAN PASS'; then
  echo "scan_shift: failed, see $log"
  exit 1
fi
