#!/bin/sh
# Datapath bench against the reference model
set -e
REPOSITORY=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$REPOSITORY/build/engine/unit
PAIRS=${PAIRS:-1000}
SEEDS=${SEEDS:-"1 2"}
RTL=$REPOSITORY/rtl
mkdir -p "$WORK"

# Copy the kit's clock gate model, renamed to the flavour that the wrapper instantiates
echo "engine: clock gate model"
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/p' "$CELLS" | awk 'NR == 1, /endprimitive/'
  awk '/^module ICGx1_ASAP7_75t_R/, /^endmodule/' "$CELLS" \
    | sed -e '/specify/,/endspecify/d' -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
          -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > "$WORK/icg.v"

# Check the reciprocal over every normalized fraction
echo "engine: reciprocal"
python3 "$REPOSITORY/tests/unit/make_reciprocal_vectors.py" "$WORK/reciprocal.hex"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$WORK/obj_reciprocal" \
  --top-module tb_reciprocal "$RTL/cgeq_pkg.sv" "$RTL/cgeq_reciprocal.sv" "$REPOSITORY/tests/unit/tb_reciprocal.sv" \
  > "$WORK/build_reciprocal.log" 2>&1
FAILED=0
if ! "$WORK/obj_reciprocal/Vtb_reciprocal" +vectors="$WORK/reciprocal.hex" > "$WORK/reciprocal.log" 2>&1; then
  FAILED=1
fi
grep -E "compared|Error" "$WORK/reciprocal.log"

# Build the bench
echo "engine: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$WORK/obj" --top-module tb_engine \
  "$WORK/icg.v" "$RTL/macros/fakeram_256x128.sv" "$RTL/cgeq_pkg.sv" "$RTL/cgeq_clock_gate.sv" \
  "$RTL/cgeq_sram_256x128.sv" "$RTL/cgeq_reciprocal.sv" "$RTL/cgeq_update_multiplier.sv" "$RTL/cgeq_lane.sv" \
  "$RTL/cgeq_matvec.sv" "$RTL/cgeq_scalar.sv" "$REPOSITORY/tests/unit/tb_engine.sv" > "$WORK/build.log" 2>&1

# Run each seed back to back, then with gaps between the pairs
for SEED in $SEEDS; do
  echo "engine: seed $SEED, $PAIRS pairs"
  python3 "$REPOSITORY/tests/unit/make_engine_vectors.py" "$WORK/seed$SEED" --pairs "$PAIRS" --seed "$SEED"
  for GAPLESS in 1 0; do
    if ! "$WORK/obj/Vtb_engine" +vectors="$WORK/seed$SEED" +pairs="$PAIRS" +gapless=$GAPLESS +seed="$SEED" \
         > "$WORK/seed$SEED.gapless$GAPLESS.log" 2>&1; then
      FAILED=$((FAILED + 1))
    fi
    grep -E "cycles|engine bench:|Error" "$WORK/seed$SEED.gapless$GAPLESS.log"
  done
done

if [ $FAILED -ne 0 ]; then
  echo "engine: $FAILED runs failed"
  exit 1
fi
echo "engine: every run passed"
