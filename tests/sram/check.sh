#!/usr/bin/env bash
# Runs the macro model check on a model file; exits 1 when the model breaks a rule.
# SIMULATOR is the command that compiles and runs a Verilog bench (tools/tools.mk sets it).
set -euo pipefail
model=${1:?model file}
out=$(timeout 120 ${SIMULATOR:?simulator command} "$model" "$(dirname "$0")/sram_model_tb.sv" --top sram_model_tb 2>&1 || true)
echo "$out" | grep -E "^(FAIL|sram model)" || { echo "$out" | tail -5; echo "sram model: no verdict"; exit 1; }
echo "$out" | grep -q "^sram model: PASS$"
