#!/bin/sh
# Kit cell models for the scan shift, with 100 ps from clock to Q
#
# The kit's models switch Q in zero time. With gated or buffered clocks a
# flop later in the same time step would then take its neighbour's new value
# and the chain would skip bits, so we give Q a delay in a run-time copy.
set -e
kit_models=$1
output=$2
test -s "$kit_models" || { echo "FAIL: no cell models at $kit_models"; exit 1; }
mkdir -p "$(dirname "$output")"
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$kit_models" > "$output"
delayed=$(grep -c 'buf #0.1 (Q' "$output" || true)
test "$delayed" -gt 0 || { echo "FAIL: no flop output found in $kit_models"; exit 1; }
echo "cell models: $delayed flop and latch outputs delayed"
