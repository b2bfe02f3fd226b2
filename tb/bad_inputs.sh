#!/usr/bin/env bash
# Runs the bench on inputs that its own checks must reject. Each case must end
# in BENCH FAIL with its own message, and the good case must pass.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/cov/bad_inputs}
mkdir -p "$out"

rtl=(rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram_256x64.sv rtl/vmu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vmu_pkg.sv ] || rtl+=("$file")
done
models=(tb/vmu_l2_link.sv tb/vmu_ptw_model.sv tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv)

build() {
  local name=$1 package=$2
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -Irtl -Irtl/macros --top-module gyor_vmu_tb --Mdir "$out/$name" -o bench \
    "${rtl[@]}" "$package" "${models[@]}" > "$out/$name.build.log" 2>&1 \
    || { echo "build of $name failed, see $out/$name.build.log"; exit 1; }
}

expect() {
  local name=$1 want=$2
  shift 2
  "$out/$name/bench" "$@" +period_ns=1.176 > "$out/$name.run.log" 2>&1 || true
  if [ "$want" = pass ]; then
    grep "^BENCH" "$out/$name.run.log" | tail -n 1 | grep -q "^BENCH PASS" || { echo "FAIL: $* did not pass"; exit 1; }
  else
    grep -q "^BENCH FAIL.*$want" "$out/$name.run.log" || { echo "FAIL: $* was not rejected with '$want'"; exit 1; }
  fi
  echo "ok: $* ($want)"
}

# test mode with the port held low: the resets go through the synchronizers
build good tb/vmu_ref_pkg.sv
expect good pass +test=testmode +seed=6
expect good pass +test=wbuf +seed=2
expect good "in core reset, clk edge 1, test_mode 1" +test=testmode +seed=6 +test_mode_port_low

# the models' streams drawn through an inout argument, as before the fix
sed 's/next_random(longint unsigned state)/next_random(inout longint unsigned state)/' tb/vmu_ref_pkg.sv > "$out/vmu_ref_pkg.sv"
mkdir -p "$out/inout"
for model in tb/vmu_l2_link.sv tb/vmu_ptw_model.sv; do
  sed -e '/rng_state = next_random(rng_state);/d' \
      -e 's/int'"'"'((rng_state >> 16)/int'"'"'((next_random(rng_state) >> 16)/' "$model" > "$out/inout/$(basename "$model")"
done
models=("$out/inout/vmu_l2_link.sv" "$out/inout/vmu_ptw_model.sv" tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv)
build inout "$out/vmu_ref_pkg.sv"
expect inout "random streams are stuck" +test=miss +seed=3

# the issue stage without its write-buffer hold: a narrow store queues on a full buffer
mkdir -p "$out/nohold"
sed 's/^  assign drain_hold = .*/  assign drain_hold = 1'"'"'b0;/' rtl/vmu_arbiter.sv > "$out/nohold/vmu_arbiter.sv"
grep -q "assign drain_hold = 1'b0;" "$out/nohold/vmu_arbiter.sv" || { echo "FAIL: drain_hold not found in rtl/vmu_arbiter.sv"; exit 1; }
rtl=("${rtl[@]/#rtl\/vmu_arbiter.sv/$out/nohold/vmu_arbiter.sv}")
models=(tb/vmu_l2_link.sv tb/vmu_ptw_model.sv tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv)
build nohold tb/vmu_ref_pkg.sv
expect nohold "did not return in cycle" +test=wbuf +seed=2

echo "every bad input was rejected"
