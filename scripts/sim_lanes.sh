#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/verif/lanes
THREADS=3
RUNS_1=("+test=basic" "+test=descriptors" "+test=commit" "+test=hopping" "+test=random +seed=1")
RUNS_3=("+test=basic" "+test=throughput" "+test=workload" "+test=commit" "+test=reset_core" "+test=random +seed=2")
mkdir -p "$BUILD"

# The kit's clock gate model only opens through its timing checks, which Verilator drops,
# so the runs use this latch and gate instead.
cat > "$BUILD/icg_model.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

FILES=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/pucch_det.sv'))")
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
failures=0

for lanes in 1 3; do
  dir="$BUILD/l$lanes"
  mkdir -p "$dir"
  sed -E "s/(parameter int NUM_LANES *= *)[0-9]+/\1$lanes/" rtl/pucch_det.sv > "$dir/pucch_det.sv"
  if ! grep -q "NUM_LANES *= *$lanes" "$dir/pucch_det.sv"; then
    echo "FAIL lanes=$lanes: NUM_LANES default not found in rtl/pucch_det.sv"
    failures=$((failures + 1))
    continue
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pucch_det_tb \
      -j "$THREADS" --build-jobs "$THREADS" -Mdir "$dir/obj" -o sim \
      "$BUILD/icg_model.sv" tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
      $FILES "$dir/pucch_det.sv" tb/pucch_det_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build, see $dir/build.log"
    failures=$((failures + 1))
    continue
  fi
  if [ "$lanes" = 1 ]; then runs=("${RUNS_1[@]}"); else runs=("${RUNS_3[@]}"); fi
  for args in "${runs[@]}"; do
    log="$dir/$(echo "$args" | tr -c 'a-z0-9\n' '_').log"
    timeout 600 "$dir/obj/sim" $args +lanes=$lanes +period_ns=$PERIOD > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass lanes=$lanes $args $(grep -h 'FIGURE throughput_mps' "$log")"
    else
      echo "FAIL lanes=$lanes $args: $(grep -m 1 ERROR "$log")"
      failures=$((failures + 1))
    fi
  done
done

echo "$failures failed"
[ "$failures" -eq 0 ]
