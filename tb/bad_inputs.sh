#!/usr/bin/env bash
# Runs the bench on inputs that its own checks must reject. Each case must end
# in BENCH FAIL with its own message, and the good cases must pass.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/cov/bad_inputs}
mkdir -p "$out"

rtl=(rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram_256x64.sv rtl/vmu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/vmu_pkg.sv ] || rtl+=("$file")
done
pristine=("${rtl[@]}")
models=(tb/vmu_l2_link.sv tb/vmu_ptw_model.sv tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv tb/vmu_bank_checks.sv)

build() {
  local name=$1 package=$2
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -Irtl -Irtl/macros --top-module gyor_vmu_tb --Mdir "$out/$name" -o bench \
    "${rtl[@]}" "$package" "${models[@]}" > "$out/$name.build.log" 2>&1 \
    || { echo "build of $name failed, see $out/$name.build.log"; exit 1; }
}

# A faulty run goes on past the RTL's own assertions, so that the bench's check
# is reached and its output is not lost when the simulation aborts.
expect() {
  local name=$1 want=$2
  shift 2
  if [ "$want" = pass ]; then
    "$out/$name/bench" "$@" +period_ns=1.176 > "$out/$name.run.log" 2>&1 || true
    grep "^BENCH" "$out/$name.run.log" | tail -n 1 | grep -q "^BENCH PASS" || { echo "FAIL: $* did not pass"; exit 1; }
    ! grep -q "%Error" "$out/$name.run.log" || { echo "FAIL: $* reported an error"; exit 1; }
  else
    "$out/$name/bench" "$@" +verilator+error+limit+1000 +period_ns=1.176 > "$out/$name.run.log" 2>&1 || true
    grep -q "^BENCH FAIL.*$want" "$out/$name.run.log" || { echo "FAIL: $* was not rejected with '$want'"; exit 1; }
  fi
  echo "ok: $* ($want)"
}

# Copies a file of the RTL with a fault that the plusarg +NAME turns on.
# Without the plusarg the copy behaves as the original.
fault() {
  local file=$1 name=$2 edit=$3
  local copy="$out/faulty/$(basename "$file")"
  mkdir -p "$out/faulty"
  [ -f "$copy" ] || cp "$file" "$copy"
  perl -0pi -e "$edit" "$copy"
  grep -q "\"$name\"" "$copy" || { echo "FAIL: fault $name found nothing to change in $file"; exit 1; }
  rtl=("${rtl[@]/#$file/$copy}")
}

# the bench and the partition checks on the RTL as it stands
build good tb/vmu_ref_pkg.sv
jq -r '.bench.plusargs[]' design.json | while read -r -a run; do
  expect good pass "${run[@]}"
done

# test mode with the port held low: the resets go through the synchronizers
expect good "in core reset, clk edge 1, test_mode 1" +test=testmode +seed=6 +test_mode_port_low

# core resets one cycle shorter than the minimum
expect good "rst_n was low for 3.00 clk cycles, below its minimum of 4" +test=reset_core +seed=6 +reset_short
grep "^BENCH FAIL cycle" "$out/good.run.log" | grep -v "below its minimum" | sed 's/^/  also: /' || true

# the models' streams drawn through an inout argument, as before the fix
sed 's/next_random(longint unsigned state)/next_random(inout longint unsigned state)/' tb/vmu_ref_pkg.sv > "$out/vmu_ref_pkg.sv"
mkdir -p "$out/inout"
for model in tb/vmu_l2_link.sv tb/vmu_ptw_model.sv; do
  sed -e '/rng_state = next_random(rng_state);/d' \
      -e 's/int'"'"'((rng_state >> 16)/int'"'"'((next_random(rng_state) >> 16)/' "$model" > "$out/inout/$(basename "$model")"
done
models=("$out/inout/vmu_l2_link.sv" "$out/inout/vmu_ptw_model.sv" tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv tb/vmu_bank_checks.sv)
build inout "$out/vmu_ref_pkg.sv"
expect inout "random streams are stuck" +test=miss +seed=3
models=(tb/vmu_l2_link.sv tb/vmu_ptw_model.sv tb/vmu_apb_master.sv tb/gyor_vmu_tb.sv tb/vmu_bank_checks.sv)

# FAULTS IN A COPY OF THE RTL
rm -rf "$out/faulty"
on='\$test\$plusargs'

# issue stage without its write-buffer hold
fault rtl/vmu_arbiter.sv drain_hold \
  "s/^(  assign drain_hold = )(.*);/\$1!$on(\"drain_hold\") & (\$2);/m"

# line state: dirty bits kept through reset, a fill's valid bit one pair early,
# a victim way that another line buffer holds, a dirty victim taken as clean
fault rtl/bank_lines.sv dirty_reset \
  "s/^(\s*)(dirty\[[01]\] <= '0;)/\$1if (!$on(\"dirty_reset\")) \$2/mg"
fault rtl/bank_lines.sv fill_early \
  "s/^(  assign fill_last = fl_go && pair\[fill_lb\] == )2'd3;/\$1($on(\"fill_early\") ? 2'd2 : 2'd3);/m"
fault rtl/bank_lines.sv held_way \
  "s/^(\s*)(miss_held\[lb_way\[i\]\] = 1'b1;)/\$1if (!$on(\"held_way\")) \$2/m"
fault rtl/bank_lines.sv clean_victim \
  "s/^(  assign chosen_dirty = )(.*);/\$1!$on(\"clean_victim\") && \$2;/m"

# miss queue: an entry its own predecessor, a second head, a fork
fault rtl/bank_miss.sv self_pred \
  "s/^(\s*q_pred\[free_index\] <= )s5_pred;/\$1$on(\"self_pred\") ? free_index : s5_pred;/m"
fault rtl/bank_miss.sv second_head \
  "s/^(\s*q_has_pred\[free_index\] <= s5_pending)/\$1 && !$on(\"second_head\")/m"
fault rtl/bank_miss.sv fork \
  "s/if \(stays\[e\] && tail_q\[e\]\)/if (stays[e] && (tail_q[e] || $on(\"fork\")))/"

# translation: a store passes a page that the walk answered with a fault
fault rtl/vmu_utlb.sv store_fault \
  "s/^(\s*entry_store_deny\[victim\] <= )refill_fault/\$1($on(\"store_fault\") ? 1'b0 : refill_fault)/m"

# registers: the first write after presetn is dropped
fault rtl/vmu_apb.sv first_write \
  "s/^(  assign start = apb_psel & !started;\n)/\$1\n  logic fresh;\n\n  always_ff \@(posedge pclk) begin\n    if (!apb_rst_n) begin\n      fresh <= 1'b1;\n    end else if (access && apb_pready) begin\n      fresh <= 1'b0;\n    end\n  end\n/m; s/^(\s*)(count_enable <= apb_pwdata\[0\];)/\$1if (!($on(\"first_write\") && fresh)) \$2/m"

build broken tb/vmu_ref_pkg.sv
expect broken pass +test=review2+queue+tail +seed=12
expect broken "did not return in cycle" +test=wbuf +seed=2 +drain_hold
expect broken "is dirty but not valid" +test=random_start +seed=8 +verilator+rand+reset+2 +dirty_reset
expect broken "which is valid before its fill is done" +test=miss +seed=3 +fill_early
expect broken "hold the same way" +test=miss +seed=3 +held_way
expect broken "three lines in one set" +test=review4 +seed=12 +held_way +bank_checks_off
expect broken "dirty victims" +test=review5 +seed=12 +clean_victim
expect broken "which is not a queued element of its line" +test=miss +seed=3 +self_pred
expect broken "both head line" +test=miss +seed=3 +second_head
expect broken "both follow entry" +test=random +seed=11 +fork
expect broken "has not returned" +test=review6 +seed=12 +store_fault
expect broken "COUNT_EN written first after presetn" +test=count_en +seed=7 +first_write

# OLD CHECK OF L2_RSP_ID
# The top's assertion as it stood before it was narrowed to the bits that a
# bank reads. The L2 model draws the unread bits at random, so this copy must
# stop the first run with a failed assertion on that line. The run is given no
# error limit, so the first failure ends it.
rtl=("${pristine[@]}")
old="$out/old_id_check/gyor_vmu.sv"
mkdir -p "$out/old_id_check"
perl -pe "s/assert \(32'\(l2_rsp_id\[k\*L2_ID_BITS \+: BUFFER_ID_BITS\]\) < LINE_BUFFERS\);/assert (l2_rsp_id[k*L2_ID_BITS +: L2_ID_BITS] < L2_ID_BITS'(LINE_BUFFERS));/" \
  rtl/gyor_vmu.sv > "$old"
line=$(grep -n "L2_ID_BITS'(LINE_BUFFERS)" "$old" | cut -d: -f1 || true)
[ -n "$line" ] || { echo "FAIL: the check of l2_rsp_id in rtl/gyor_vmu.sv was not found"; exit 1; }
rtl=("${rtl[@]/#rtl\/gyor_vmu.sv/$old}")
build old_id tb/vmu_ref_pkg.sv
if "$out/old_id/bench" +test=miss +seed=3 +period_ns=1.176 > "$out/old_id.run.log" 2>&1; then
  echo "FAIL: +test=miss +seed=3 on the old check of l2_rsp_id ran to its end"; exit 1
fi
grep -q "%Error: gyor_vmu.sv:$line: Assertion failed" "$out/old_id.run.log" && grep -q "%Error: $old:$line: Verilog \$stop" "$out/old_id.run.log" \
  || { echo "FAIL: +test=miss +seed=3 on the old check of l2_rsp_id did not stop at $old:$line"; exit 1; }
! grep -q "^BENCH" "$out/old_id.run.log" || { echo "FAIL: +test=miss +seed=3 on the old check of l2_rsp_id printed a BENCH line"; exit 1; }
echo "ok: +test=miss +seed=3 (old check of l2_rsp_id, assertion failed at line $line)"

# REGISTER BENCH
# Counter wrap and COUNT_EN timing need the counters preset and the CTRL flop
# watched, so they run on vmu_apb alone, on the RTL and on the faulty copy.
unit() {
  local name=$1 apb=$2
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -Irtl --top-module vmu_apb_tb --Mdir "$out/$name" -o bench \
    rtl/vmu_pkg.sv rtl/vmu_sync.sv rtl/vmu_reset.sv "$apb" tb/vmu_ref_pkg.sv tb/vmu_apb_master.sv tb/vmu_apb_tb.sv \
    > "$out/$name.build.log" 2>&1 || { echo "build of $name failed, see $out/$name.build.log"; exit 1; }
}

rtl=("${pristine[@]}")
fault rtl/vmu_apb.sv saturate \
  "s/^(\s*count\[(\d)\] <= )(count\[\d\] \+ .*);/\$1($on(\"saturate\") && &count[\$2][31:6]) ? count[\$2] : \$3;/mg"
fault rtl/vmu_apb.sv late_enable \
  "s/^(  always_ff \@\(posedge clk\) begin\n    if \(!core_rst_n\) begin\n      hit_q)/  logic [3:0] enable_late;\n\n  always_ff \@(posedge clk) begin\n    enable_late <= {enable_late[2:0], count_enable_core};\n  end\n\n\$1/m; s/if \(count_enable_core\) begin/if ($on(\"late_enable\") ? enable_late[3] : count_enable_core) begin/"
unit apb_good rtl/vmu_apb.sv
unit apb_broken "$out/faulty/vmu_apb.sv"
expect apb_good pass +test=wrap +seed=1
expect apb_good pass +test=count_en +seed=1
expect apb_broken pass +test=wrap +seed=1
expect apb_broken "after wrapping" +test=wrap +seed=1 +saturate
expect apb_broken "after presetn cleared COUNT_EN" +test=count_en +seed=1 +late_enable

echo "every bad input was rejected"
