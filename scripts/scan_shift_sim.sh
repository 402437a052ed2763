#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh  Shift simulation of every scan chain of a stage
# ==============================================================================
set -euo pipefail

fail() {
    echo "scan_shift_sim: $1"
    echo "SCAN_SHIFT FAIL"
    exit 1
}
trap 'fail "step failed"' ERR

cd "$(dirname "$0")/.."
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
export SCAN_STAGE=${SCAN_STAGE:-final}
export SCAN_OUT=${SCAN_OUT:-$BUILD_DIR/scan/$SCAN_STAGE}
simulator=${SCAN_SIMULATOR:-verilator}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$SCAN_OUT"

# ------------------------------------------------------------------------------
# Netlist and chain table
# ------------------------------------------------------------------------------
start=$SECONDS
openroad -threads 4 -no_init -no_splash -exit scripts/scan_netlist.tcl 2>&1 \
    | grep -v '^\[INFO' | tee "$SCAN_OUT/scan_netlist.log"
echo "scan_shift_sim: trace in $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# Functions are split at 2000 statements, because gcc spent more than 15
# minutes on one large flop update function at -Os or -O2.
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sky130_sram_*.sv
         "$SCAN_OUT/capoeira_cr.v" tb/scan_shift_tb.sv)
start=$SECONDS
case $simulator in
    verilator)
        verilator --binary --timing -j 4 --output-split-cfuncs 2000 \
            -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-PINMISSING \
            --x-assign unique --x-initial unique \
            --top-module scan_shift_tb -Mdir "$SCAN_OUT/verilator" "${sources[@]}" \
            > "$SCAN_OUT/build.log" 2>&1 || { tail -n 20 "$SCAN_OUT/build.log"; fail "build failed"; }
        run=("$SCAN_OUT/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1)
        ;;
    icarus)
        iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s scan_shift_tb \
            -o "$SCAN_OUT/scan_shift_tb.vvp" "${sources[@]}" \
            > "$SCAN_OUT/build.log" 2>&1 || { tail -n 20 "$SCAN_OUT/build.log"; fail "build failed"; }
        run=(vvp -n "$SCAN_OUT/scan_shift_tb.vvp")
        ;;
    *)
        fail "unknown simulator $simulator"
        ;;
esac
echo "scan_shift_sim: $simulator build in $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------
start=$SECONDS
status=0
"${run[@]}" +chains="$SCAN_OUT/scan_lengths.txt" 2>&1 | tee "$SCAN_OUT/scan_shift.log" || status=$?
echo "scan_shift_sim: run in $((SECONDS - start)) s"
[ "$status" -eq 0 ] && grep -q '^SCAN_SHIFT PASS$' "$SCAN_OUT/scan_shift.log"
