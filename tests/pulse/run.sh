#!/bin/sh
# Receive clock pulse widths during live rate switches: the bench with a checker bound
# to each port's receive clock unit, running the rate-switch run.
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/pulse}
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module rsl_tb -Mdir "$out" -o rsl_tb -j 4 \
  $files rtl/models/*.sv tests/models/*.sv tests/pulse/rsl_pulse_check.sv tests/pulse/rsl_pulse_bind.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

"$out/rsl_tb" +test=rate_switch +period_ns=0.67797 > "$out/rate_switch.log" 2>&1 || true
grep -E "phases|rate switches|BENCH|Error" "$out/rate_switch.log"
! grep -q "%Error" "$out/rate_switch.log"
tail -n 20 "$out/rate_switch.log" | grep -q "^BENCH PASS"
