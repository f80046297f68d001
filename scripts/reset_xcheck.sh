#!/bin/bash
# Four-state reset simulation of a reorder_engine netlist in Icarus
# Usage: reset_xcheck.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# inputs
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$root"/rtl/models/*.sv)
for file in "$netlist" "${models[@]}" "$root/tb/reset_xcheck_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# The platform ships behavioural models of the RVT cells only. The L and SL cells have the same function, so
# the netlist copy names their RVT twins.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist_rvt.v"
rm -f "$work/reset_xcheck.vvp"
if ! iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb "${models[@]}" "$work/netlist_rvt.v" \
  "$root/tb/reset_xcheck_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
  echo "XCHECK FAIL: the netlist did not compile"
  exit 1
fi

# ready inputs held low, then high, while idle
status=0
for ready in 0 1; do
  log=$work/reset_xcheck_ready$ready.log
  vvp -n "$work/reset_xcheck.vvp" +ready=$ready | tee "$log"
  tail -n 3 "$log" | grep -q '^XCHECK PASS' || status=1
done
if [ $status -ne 0 ]; then
  echo "reset_xcheck: failed, see $work"
fi
exit $status
