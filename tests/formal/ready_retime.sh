#!/usr/bin/env bash
# Equivalence of the dispatcher before and after the retiming of s_axis_probe_tready's register
#
# Usage: tests/formal/ready_retime.sh [DISPATCHER] [OUT]   from the project's root
# The dispatcher before is rtl/dje_dispatch.sv at commit bff61e5 (one register ready_q, with
# m_axis_result_tready in its input logic), read from git. The dispatcher after is DISPATCHER,
# rtl/dje_dispatch.sv by default (admit_q and result_ready_q). Yosys matches the two by signal name
# (equiv_make) after clk2fflogic, which models the clock gates' latches and the gated clocks on one
# global clock, and proves every matched signal, every output among them, by equiv_simple and
# equiv_induct. Registers that agree after a reset stay in agreement, so the two agree at every edge
# after the first reset. The run fails where any matched signal stays unproven.

set -u
gate=$(realpath "${1:-rtl/dje_dispatch.sv}")
out=$(realpath -m "${2:-build/formal/ready_retime}")
root=$(pwd)
mkdir -p "$out"
git -C "$root" show bff61e5:rtl/dje_dispatch.sv \
  | sed 's/^module dje_dispatch (/module dje_dispatch_before (/' > "$out/before.sv" || exit 1
grep -q '^module dje_dispatch_before (' "$out/before.sv" || { echo "ready_retime: no dispatcher at bff61e5"; exit 1; }
cp "$gate" "$out/after.sv"
cp "$root/rtl/dje_clock_gate.sv" "$root/models/ICGx1_ASAP7_75t_L.sv" "$out/"
cat > "$out/ready_retime.ys" <<'YS'
read_slang -D SYNTHESIS --top dje_dispatch_before ICGx1_ASAP7_75t_L.sv dje_clock_gate.sv before.sv
hierarchy -top dje_dispatch_before
proc; flatten; opt_clean
rename dje_dispatch_before gold
design -stash gold
read_slang -D SYNTHESIS --top dje_dispatch ICGx1_ASAP7_75t_L.sv dje_clock_gate.sv after.sv
hierarchy -top dje_dispatch
proc; flatten; opt_clean
rename dje_dispatch gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
YS
cd "$out"
if timeout 900 yosys -q -l ready_retime.log ready_retime.ys > /dev/null 2>&1 \
   && grep -q 'Equivalence successfully proven' ready_retime.log; then
  grep -E 'Of those cells' ready_retime.log
  echo "ready_retime: PASS"
else
  grep -E 'Of those cells|Unproven|ERROR' ready_retime.log | head -5
  echo "ready_retime: FAIL, see $out/ready_retime.log"
  exit 1
fi
