#!/usr/bin/env bash
# Clock stop check

set -u -o pipefail
cd "$(dirname "$0")/../.."

NAME=clock_stop
SEED=${SEED:-1}
VIEW=""

finish() {
  local notes="${VIEW}${VIEW:+${FAULT:+, }}${FAULT:+fault $FAULT}"
  echo "$1 $NAME${notes:+ ($notes)}${2:+: $2}"
  [ "$1" = PASS ]
}

# Choose the design files, the probes and the cell models
# DESIGN_FILES replaces the RTL with a netlist, read as written. The netlist takes its own probe file, the own
# models of its flops and clock gate ahead of the kit's cell models, and a random start of every flop and word.
if [ -z "${DESIGN_FILES:-}" ]; then
  PROBES=${PROBES:-tests/clock_stop/probes_rtl.svh}
  CELL_MODELS=${CELL_MODELS:-tests/clock_stop/sdlclkp_model.sv}
  BUILD_FLAGS=${BUILD_FLAGS:-}
  RUN_FLAGS=${RUN_FLAGS:-}
  JOBS=${JOBS:-3}
  TIME_LIMIT=${TIME_LIMIT:-300}
else
  VIEW=netlist
  [ -n "${PDK_ROOT:-}" ] || { finish FAIL "PDK_ROOT not set"; exit 1; }
  CELL_KIT=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  PROBES=${PROBES:-tests/clock_stop/probes_netlist.svh}
  CELL_MODELS=${CELL_MODELS:-"tests/clock_stop/sdlclkp_model.sv tests/clock_stop/flop_models.sv
    $CELL_KIT/primitives.v $CELL_KIT/sky130_fd_sc_hd.v"}
  BUILD_FLAGS=${BUILD_FLAGS:-"-DFUNCTIONAL -DUNIT_DELAY= --x-assign unique"}
  RUN_FLAGS=${RUN_FLAGS:-"+verilator+rand+reset+2"}
  JOBS=${JOBS:-4}
  TIME_LIMIT=${TIME_LIMIT:-1800}
fi
LABEL=$NAME${VIEW:+_$VIEW}
OUT=${CHECK_OUT:-build/checks}/$LABEL${FAULT:+_$FAULT}

if [ -z "${DESIGN_FILES:-}" ]; then
  DESIGN_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
    { finish FAIL "design.json unreadable"; exit 1; }
fi
MODELS="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"

for file in $DESIGN_FILES $PROBES $CELL_MODELS $MODELS tests/clock_stop/clock_stop_tb.sv; do
  [ -f "$file" ] || { finish FAIL "missing $file"; exit 1; }
done
command -v verilator > /dev/null || { finish FAIL "verilator not found"; exit 1; }

# Check that no flop or latch of the netlist is left to a kit state table
if [ -n "$VIEW" ]; then
  python3 tests/clock_stop/check_cell_models.py $CELL_MODELS --netlist $DESIGN_FILES ||
    { finish FAIL "cell models incomplete"; exit 1; }
fi

# Set up the fault
DEFINES=""
PLUSARGS=""
case "${FAULT:-}" in
  "") ;;
  truncated_gate) DEFINES="-DTRUNCATED_GATE" ;;
  corrupt_word) PLUSARGS="+corrupt_word=100" ;;
  restart_limit) PLUSARGS="+restart_limit=1" ;;
  few_restarts) PLUSARGS="+partial_frames=0" ;;
  *) finish FAIL "unknown fault $FAULT"; exit 1 ;;
esac

rm -rf "$OUT"
mkdir -p "$OUT"
cp "$PROBES" "$OUT/probes.svh"

# Build
echo "== $NAME: building the ${VIEW:-RTL}${VIEW:+ $DESIGN_FILES} with Verilator in $OUT"
start=$SECONDS
timeout "$TIME_LIMIT" verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --top-module clock_stop_tb \
  --Mdir "$OUT/obj" -I"$OUT" $BUILD_FLAGS $DEFINES $CELL_MODELS $MODELS $DESIGN_FILES \
  tests/clock_stop/clock_stop_tb.sv > "$OUT/build.log" 2>&1
status=$?
echo "== $NAME: build took $((SECONDS - start)) s"
if [ $status -ne 0 ] || [ ! -x "$OUT/obj/Vclock_stop_tb" ]; then
  tail -20 "$OUT/build.log"
  finish FAIL "build failed, see $OUT/build.log"
  exit 1
fi

# Run
echo "== $NAME: running seed $SEED"
start=$SECONDS
timeout "$TIME_LIMIT" "$OUT/obj/Vclock_stop_tb" +verilator+seed+$SEED $RUN_FLAGS +seed=$SEED \
  $PLUSARGS 2>&1 | tee "$OUT/run.log"
status=$?
echo "== $NAME: run took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  finish FAIL "time-out after $TIME_LIMIT s"
  exit 1
fi
last=$(grep -E '^(PASS|FAIL) clock_stop' "$OUT/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "PASS clock_stop" ]; then
  finish FAIL "exit status $status, ${last:-no verdict line}"
  exit 1
fi
finish PASS "$(grep '^FIGURE' "$OUT/run.log" | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g')"
