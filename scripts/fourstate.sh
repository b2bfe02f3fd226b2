#!/usr/bin/env bash
# Four-state simulation of the RTL through both resets in Icarus Verilog.
# Fails when a control output is unknown after reset. Extra arguments go to
# iverilog, so "-D SKIP_RESET" runs the same simulation without the resets.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/fourstate
mkdir -p "$out"
rtl=(rtl/vmu_pkg.sv $(ls rtl/*.sv | grep -v '/vmu_pkg.sv$'))
macros=(rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram7_128x64.sv)

# Icarus reads the RTL as written where it can. Where it cannot, the RTL is
# elaborated by Yosys first, with the same macro models, and written out as
# plain Verilog, without its assertions. Its muxes pass X from a select, which
# is more pessimistic than the RTL's if and case statements.
if iverilog -g2012 "$@" -o "$out/fourstate.vvp" -s fourstate_tb "${rtl[@]}" "${macros[@]}" tb/fourstate_tb.sv \
     > "$out/iverilog.log" 2>&1; then
  echo "fourstate: RTL read by Icarus as written"
else
  echo "fourstate: Icarus cannot read the RTL as written ($(grep -m1 -i error "$out/iverilog.log"))"
  echo "fourstate: simulating the RTL as elaborated by Yosys"
  cat > "$out/elaborate.ys" <<YOSYS
read_slang ${rtl[*]} ${macros[*]} --top gyor_vmu
hierarchy -top gyor_vmu
proc
chformal -remove
bwmuxmap
opt_clean
write_verilog -noattr $out/gyor_vmu_elaborated.v
YOSYS
  yosys -q -l "$out/yosys.log" -s "$out/elaborate.ys" > /dev/null
  iverilog -g2012 "$@" -o "$out/fourstate.vvp" -s fourstate_tb "$out/gyor_vmu_elaborated.v" tb/fourstate_tb.sv
fi

vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q '^FOURSTATE PASS' "$out/fourstate.log"
