#!/bin/bash
set -u
cd "$(dirname "$0")/.."

NETLIST=build/flow/final/final.v
SPEF=build/flow/final/final.spef
DB=build/flow/final/final.odb
SPEF_REQUIRED=0
IDLE_LIMIT=16
PARTIAL_LIMIT=40
BUILD=build/power
THREADS=4
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) NETLIST=$2; shift 2 ;;
    --spef) SPEF=$2; shift 2 ;;
    --db) DB=$2; shift 2 ;;
    --require-spef) SPEF_REQUIRED=$2; shift 2 ;;
    --idle-limit) IDLE_LIMIT=$2; shift 2 ;;
    --partial-limit) PARTIAL_LIMIT=$2; shift 2 ;;
    --build) BUILD=$2; shift 2 ;;
    --threads) THREADS=$2; shift 2 ;;
    *) echo "FAIL: unknown argument $1"; echo "POWER WINDOWS FAIL"; exit 1 ;;
  esac
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
MACROS="fakeram_256x64 fakeram7_64x256"
MACRO_MODELS="tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv"
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERILATOR_FLAGS="--timing -Wno-fatal -Wno-lint -Wno-style --top-module pucch_det_tb -j $THREADS --build-jobs $THREADS"
START=$SECONDS

stop() {
  echo "FAIL: $1"
  echo "POWER WINDOWS FAIL"
  exit 1
}

step() {
  echo "[$((SECONDS - START)) s] $1"
}

# A model is built again only when one of its inputs changes.
build_model() {
  local folder=$1
  shift
  local stamp
  stamp=$( { cat "$@"; echo "$BUILD_FLAGS $VERILATOR_FLAGS"; verilator --version; } | sha256sum)
  if [ -x "$folder/obj/sim" ] && [ "$stamp" = "$(cat "$folder/stamp" 2>/dev/null)" ]; then
    echo "$folder model is up to date"
    return 0
  fi
  rm -f "$folder/stamp"
  verilator $BUILD_FLAGS $VERILATOR_FLAGS -Mdir "$folder/obj" -o sim "$@" > "$folder/build.log" 2>&1 || return 1
  echo "$stamp" > "$folder/stamp"
}

for path in "$NETLIST" "$DB" $MACRO_MODELS tb/pucch_det_tb.sv; do
  [ -f "$path" ] || stop "no file $path"
done
if [ "$SPEF_REQUIRED" != 0 ] && [ ! -f "$SPEF" ]; then
  stop "no parasitics: $SPEF is missing and the final layout needs them"
fi
mkdir -p "$BUILD/rtl" "$BUILD/gate" "$BUILD/saif"

# CELL MODELS
# The same Liberty-derived models serve the clock gate of the RTL and every cell of the netlist.
step "cell models from the TT Liberty functions"
python3 scripts/liberty_models.py --netlist "$NETLIST" --macro $MACROS --out "$BUILD/cells.v" \
  --liberty $(ls $LIBRARY/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_2*) || stop "cell models"

# WINDOWS
# The RTL run gives the window bounds, which the netlist run must print again unchanged.
step "RTL workload run for the window bounds"
BUILD_FLAGS="--binary"
build_model "$BUILD/rtl" "$BUILD/cells.v" $MACRO_MODELS $RTL tb/pucch_det_tb.sv \
  || stop "RTL bench build, see $BUILD/rtl/build.log"
timeout 600 "$BUILD/rtl/obj/sim" +test=workload +period_ns=$PERIOD > "$BUILD/rtl/run.log" 2>&1
grep -qx "BENCH PASS" "$BUILD/rtl/run.log" || stop "RTL workload run did not pass, see $BUILD/rtl/run.log"
figure() {
  grep -E "^FIGURE $1 [0-9]+$" "$2" | tail -n 1 | cut -d' ' -f3
}
WINDOWS=""
for window in full partial idle; do
  start=$(figure ${window}_start_ns "$BUILD/rtl/run.log")
  end=$(figure ${window}_end_ns "$BUILD/rtl/run.log")
  [ -n "$start" ] && [ -n "$end" ] || stop "the workload run prints no ${window}_start_ns and ${window}_end_ns"
  WINDOWS="$WINDOWS${WINDOWS:+,}$window:$start:$end"
done
echo "windows (ns): $WINDOWS"

# NETLIST SIMULATION
# Only the nets of the netlist are traced, not the ports inside the cell models. The bench's own
# loop is replaced by one that writes a SAIF file per window.
step "netlist simulation build"
cat > "$BUILD/gate/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/cells.v"
EOF
# -O1 builds and runs faster than the default -Os on a netlist of this size.
BUILD_FLAGS="--cc --exe --build --trace-saif --trace-underscore --prefix Vpower -MAKEFLAGS OPT_FAST=-O1"
build_model "$BUILD/gate" "$BUILD/gate/trace.vlt" "$BUILD/cells.v" $MACRO_MODELS "$NETLIST" tb/pucch_det_tb.sv \
  scripts/power_windows_main.cpp || stop "netlist simulation build, see $BUILD/gate/build.log"

step "netlist workload run"
rm -f "$BUILD"/saif/*
timeout 1800 "$BUILD/gate/obj/sim" +test=workload +period_ns=$PERIOD +power_windows=$WINDOWS \
  +power_dir="$BUILD/saif" > "$BUILD/gate/run.log" 2>&1
status=$?
grep -qx "BENCH PASS" "$BUILD/gate/run.log" || stop "netlist workload run did not pass, see $BUILD/gate/run.log"
[ $status -eq 0 ] || stop "window capture failed (exit $status), see $BUILD/gate/run.log"
for name in full partial idle; do
  for edge in start end; do
    [ "$(figure ${name}_${edge}_ns "$BUILD/gate/run.log")" = "$(figure ${name}_${edge}_ns "$BUILD/rtl/run.log")" ] \
      || stop "the netlist run moves ${name}_${edge}_ns against the RTL run"
  done
done

step "activity per window"
python3 scripts/saif_activity.py --folder "$BUILD/saif" --scope pucch_det_tb/dut --windows "$WINDOWS" \
  || stop "activity extraction"

# POWER
step "power per window"
env FLOW_HOME="$FLOW_HOME" POWER_DB="$DB" POWER_SPEF="$SPEF" POWER_SPEF_REQUIRED="$SPEF_REQUIRED" \
  POWER_SDC=constraints/func.sdc POWER_ACTIVITY_DIR="$BUILD/saif" POWER_WINDOWS="full partial idle" \
  POWER_IDLE_LIMIT="$IDLE_LIMIT" POWER_PARTIAL_LIMIT="$PARTIAL_LIMIT" POWER_THREADS=$THREADS \
  openroad -no_init -exit scripts/power_windows.tcl > "$BUILD/power.log" 2>&1
status=$?
grep -E "^(NOTE|FAIL|parasitics|window|full|partial|idle|Standard)|POWER WINDOWS" "$BUILD/power.log"
step "done, report in $BUILD/power.log"
if [ $status -ne 0 ] || ! grep -qx "POWER WINDOWS PASS" "$BUILD/power.log"; then
  grep -q "POWER WINDOWS FAIL" "$BUILD/power.log" || echo "POWER WINDOWS FAIL (OpenROAD stopped, see $BUILD/power.log)"
  exit 1
fi
