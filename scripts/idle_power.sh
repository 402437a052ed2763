#!/usr/bin/env bash
# ==============================================================================
# idle_power.sh  Idle standard-cell power against full load
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

idle_limit_percent=15
annotated_min_percent=90

stage=${POWER_STAGE:-final}
export BUILD_DIR=${BUILD_DIR:-$PWD/build}
export MACRO_VIEWS=${MACRO_VIEWS:-$BUILD_DIR/macros}
work=$BUILD_DIR/power/$stage
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

trap 'echo "IDLE_POWER FAIL"' ERR

fail() {
    echo "idle_power: $*"
    echo "IDLE_POWER FAIL"
    exit 1
}

step_start() {
    echo "--- $1"
    step_began=$SECONDS
}

step_end() {
    echo "    $(( SECONDS - step_began )) s"
}

[ -f "$BUILD_DIR/$stage/$stage.odb" ] || fail "no database $BUILD_DIR/$stage/$stage.odb"
mkdir -p "$work"
rm -f "$work"/*.vcd "$work"/*.log

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
step_start "netlist of $stage"
POWER_STAGE=$stage POWER_NETLIST=$work/$stage.v \
    openroad -threads 4 -no_init -no_splash -exit scripts/idle_power_netlist.tcl \
    > "$work/netlist.log" 2>&1 || fail "netlist step failed, see $work/netlist.log"
! grep -q '^\[ERROR' "$work/netlist.log" || fail "netlist step reported errors, see $work/netlist.log"
step_end

# ------------------------------------------------------------------------------
# Simulation model
# ------------------------------------------------------------------------------
# The build takes minutes, so it is kept while the netlist and the sources
# are unchanged.
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_*.sv
         "$work/$stage.v" tb/capoeira_cr_tb.sv tb/power_window.sv)
key=$(cat "${sources[@]}" scripts/idle_power.vlt scripts/idle_power.sh | sha256sum | cut -c1-16)
step_start "simulation model ($key)"
if [ -x "$work/sim/sim" ] && [ "$key" = "$(cat "$work/sim/key" 2>/dev/null)" ]; then
    echo "    unchanged"
else
    rm -rf "$work/sim"
    verilator --binary --timing -j 4 \
        --trace-vcd --trace-underscore --trace-depth 3 \
        -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module capoeira_cr_tb --Mdir "$work/sim" -o sim \
        scripts/idle_power.vlt "${sources[@]}" \
        > "$work/build.log" 2>&1 || fail "simulation build failed, see $work/build.log"
    echo "$key" > "$work/sim/key"
fi
step_end

# ------------------------------------------------------------------------------
# Workload run
# ------------------------------------------------------------------------------
step_start "workload run"
"$work/sim/sim" +test=workload > "$work/workload.log" 2>&1 \
    || fail "workload run failed, see $work/workload.log"
grep -q '^BENCH PASS$' "$work/workload.log" \
    || fail "the workload does not pass on the $stage netlist, so no power figure is valid"

figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log"
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
    [ -n "$value" ] || fail "the workload run does not give all four window figures"
done
awk -v a="$busy_start" -v b="$busy_end" -v c="$idle_start" -v d="$idle_end" \
    'BEGIN { exit !(a > 0 && b > a && c >= b && d > c) }' \
    || fail "windows out of order: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
echo "    busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
step_end

# ------------------------------------------------------------------------------
# Window dumps
# ------------------------------------------------------------------------------
# Both windows run at once, one thread each. Each run must repeat the workload
# run line for line up to its window's end, which shows that the dump is of
# the same passing run.
step_start "window dumps"
for window in busy idle; do
    start=${window}_start
    end=${window}_end
    "$work/sim/sim" +test=workload +window_start_ns="${!start}" +window_end_ns="${!end}" \
        +window_vcd="$work/$window.vcd" > "$work/$window.log" 2>&1 &
    eval "${window}_job=$!"
done
busy_status=0
idle_status=0
wait "$busy_job" || busy_status=$?
wait "$idle_job" || idle_status=$?
[ "$busy_status" -eq 0 ] || fail "busy window run failed, see $work/busy.log"
[ "$idle_status" -eq 0 ] || fail "idle window run failed, see $work/idle.log"

for window in busy idle; do
    grep -q '^WINDOW ' "$work/$window.log" || fail "the $window window run ended before its window closed"
    [ -s "$work/$window.vcd" ] || fail "no activity dump for the $window window"
    grep -v '^WINDOW \|^- ' "$work/$window.log" > "$work/$window.lines"
    grep -v '^- ' "$work/workload.log" | head -n "$(wc -l < "$work/$window.lines")" \
        | cmp -s - "$work/$window.lines" || fail "the $window window run departs from the workload run"
    echo "    $window $(du -h "$work/$window.vcd" | cut -f1)"
done
step_end

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
step_start "power at $stage"
status=0
POWER_STAGE=$stage POWER_IDLE_VCD=$work/idle.vcd POWER_BUSY_VCD=$work/busy.vcd \
IDLE_POWER_LIMIT=$idle_limit_percent IDLE_POWER_MIN_ANNOTATED=$annotated_min_percent \
    openroad -threads 4 -no_init -no_splash -exit scripts/idle_power.tcl \
    > "$work/power.log" 2>&1 || status=$?
sed -n '/^Database/,$p' "$work/power.log"
step_end
grep -q '^\[ERROR\|^Error' "$work/power.log" && fail "power step reported errors, see $work/power.log"
[ "$status" -eq 0 ] || exit 1
grep -q '^IDLE_POWER PASS$' "$work/power.log" || fail "power step gave no result, see $work/power.log"
