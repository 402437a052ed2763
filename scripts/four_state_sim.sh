#!/usr/bin/env bash
# ==============================================================================
# four_state_sim.sh  Four-state power-up simulation in Icarus
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

icarus_min_version=13

work=${FOUR_STATE_DIR:-build/four_state}

trap 'echo "FOUR_STATE FAIL"' ERR

fail() {
    echo "four_state_sim: $*"
    echo "FOUR_STATE FAIL"
    exit 1
}

step_start() {
    echo "--- $1"
    step_began=$SECONDS
}

step_end() {
    echo "    $(( SECONDS - step_began )) s"
}

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Older Icarus releases reject the constant functions of the multiplier
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge "$icarus_min_version" ] \
    || fail "$(command -v iverilog) is Icarus ${version:-of unknown version}, $icarus_min_version or later is needed"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The clock gates instantiate the kit latch cell, so the kit models come first.
# The RTL and SRAM models carry no timescale of their own and the SRAM delays
# are given in ns, so a 1 ns / 1 ps timescale is put ahead of them.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL files"

printf '`timescale 1ns / 1ps\n' > "$work/timescale.v"
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/timescale.v"
         "${rtl[@]}" tb/sky130_sram_*.sv tb/four_state_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# Elaboration of the full top takes about half an hour in Icarus 13, so the
# compiled image is kept while the sources, the tool and this script are
# unchanged.
key=$( { iverilog -V 2>&1 | sed -n 1p; cat "${sources[@]}" scripts/four_state_sim.sh; } | sha256sum | cut -c1-16)
step_start "build ($key)"
if [ -f "$work/four_state.vvp" ] && [ "$key" = "$(cat "$work/four_state.key" 2>/dev/null)" ]; then
    echo "    unchanged"
else
    rm -f "$work/four_state.vvp" "$work/four_state.key"
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$work/four_state.vvp" \
        "${sources[@]}" > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"
    echo "$key" > "$work/four_state.key"
fi
step_end

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
step_start "run"
status=0
vvp -n "$work/four_state.vvp" "$@" > "$work/four_state.log" 2>&1 || status=$?
cat "$work/four_state.log"
step_end
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^FOUR_STATE PASS$' "$work/four_state.log" || fail "no pass line in $work/four_state.log"
