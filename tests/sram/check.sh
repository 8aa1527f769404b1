#!/usr/bin/env bash
# Runs the macro model check on a model file; exits 1 when the model breaks a rule
set -euo pipefail
model=${1:?model file}
out=$(timeout 120 poppy sim "$model" "$(dirname "$0")/sram_model_tb.sv" --top sram_model_tb 2>&1 || true)
echo "$out" | grep -E "^(FAIL|sram model)" || { echo "$out" | tail -5; echo "sram model: no verdict"; exit 1; }
echo "$out" | grep -q "^sram model: PASS$"
