#!/usr/bin/env bash
# Equivalence proof of the blur loop: kmr_blur against kmr_blur_plain
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${PROOF_DIR:-$root/build/proof}"
export TMPDIR="${TMPDIR:-/tmp}"
mkdir -p "$work"

cc -O2 -Wno-psabi -pthread -o "$work/aig_exhaust" "$here/aig_exhaust.c"

# Loop lemma for one closing-form source. The registers are cut, the closing
# form's weight-stage registers are tied to the values that the plain form's
# registers imply, and every weight, target and state is evaluated.
run_lemma() {
  local name="$1"
  local closed="$2"
  local dir="$work/$name"
  mkdir -p "$dir"
  cat > "$dir/lemma.ys" <<YS
read_slang --top kmr_blur_miter $root/rtl/kmr_pkg.sv $here/sky130_clock_gate_cell.sv $root/rtl/kmr_clock_gate.sv $root/rtl/kmr_blur_plain.sv $root/rtl/kmr_blur_adder.sv $root/rtl/kmr_blur_clamp.sv $closed $here/kmr_blur_miter.sv
hierarchy -top kmr_blur_miter
proc
flatten
chformal -remove
delete t:\$dlatch t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce
select -assert-none t:\$*ff* t:\$*latch*
connect -set u_closed.retain_q expected_retain
connect -set u_closed.offset_q expected_offset
connect -set u_closed.state_q u_plain.state_q
setundef -undriven -expose
opt -fast
techmap
opt -fast
setundef -zero
aigmap
opt_clean
write_aiger -ascii -map $dir/lemma.map $dir/lemma.aag
YS
  if ! yosys -q -l "$dir/lemma_yosys.log" -s "$dir/lemma.ys" > /dev/null 2>&1; then
    echo "$name: yosys error, see $dir/lemma_yosys.log"
    exit 2
  fi
  local status=0
  "$work/aig_exhaust" "$dir/lemma.aag" "$dir/lemma.map" \
    u_plain.weight_q u_plain.target_q u_plain.state_q > "$dir/lemma.log" 2>&1 || status=$?
  if [ "$status" -gt 1 ]; then
    echo "$name: evaluation error, see $dir/lemma.log"
    exit 2
  fi
  return "$status"
}

# Sequential parts for one closing-form source. The clock gates become clock
# enables, the registers that both forms hold alike are merged, and the
# closing form's next state is cut and tied to the plain form's by the lemma.
# Merging is safe because every register of both forms resets at the first
# edge, through a gate that reset opens.
run_parts() {
  local name="$1"
  local closed="$2"
  cat > "$work/$name.sby" <<SBY
[tasks]
compare
load
hold

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
compare: read_slang --top kmr_blur_miter -G PART=0 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
load: read_slang --top kmr_blur_miter -G PART=1 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
hold: read_slang --top kmr_blur_miter -G PART=2 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
prep -top kmr_blur_miter
flatten
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-count 1 w:u_closed.state_d
cutpoint w:u_closed.state_d
opt_merge -share_all
opt_clean

[files]
$root/rtl/kmr_pkg.sv
$here/sky130_clock_gate_cell.sv
$root/rtl/kmr_clock_gate.sv
$root/rtl/kmr_blur_plain.sv
$root/rtl/kmr_blur_adder.sv
$root/rtl/kmr_blur_clamp.sv
kmr_blur.sv $closed
$here/kmr_blur_miter.sv
SBY
  for task in compare load hold; do
    local log="$work/${name}_$task.log"
    sby -f -d "$work/${name}_$task" "$work/$name.sby" "$task" > "$log" 2>&1 || true
    if grep -q "DONE (PASS" "$log"; then
      continue
    fi
    if grep -q -E "DONE \((FAIL|UNKNOWN)" "$log"; then
      echo "$name: $task not proved, see $log"
      return 1
    fi
    echo "$name: $task did not run, see $log"
    exit 2
  done
}

seconds() {
  echo $(( $(date +%s) - $1 ))
}

# proof
begin=$(date +%s)
start=$begin
if ! run_lemma lemma "$root/rtl/kmr_blur.sv"; then
  echo "loop lemma: FAIL, see $work/lemma/lemma.log"
  exit 1
fi
echo "loop lemma: PASS in $(seconds "$start") s ($(cat "$work/lemma/lemma.log"))"

start=$(date +%s)
if ! run_parts blur "$root/rtl/kmr_blur.sv"; then
  echo "sequential proof: FAIL"
  exit 1
fi
echo "sequential proof: PASS in $(seconds "$start") s (compare, load and hold by 1-induction)"

# Negative checks. Each altered copy of kmr_blur must fail the proof.
negative() {
  local name="$1"
  local from="$2"
  local to="$3"
  local copy="$work/negative/kmr_blur_$name.sv"
  mkdir -p "$work/negative"
  sed "s/$from/$to/" "$root/rtl/kmr_blur.sv" > "$copy"
  if cmp -s "$root/rtl/kmr_blur.sv" "$copy"; then
    echo "negative check $name: text not found in kmr_blur.sv"
    exit 1
  fi
  local start=$(date +%s)
  if run_lemma "lemma_$name" "$copy" && run_parts "$name" "$copy"; then
    echo "negative check $name: the altered copy was proved equal"
    exit 1
  fi
  echo "negative check $name: FAILS as expected in $(seconds "$start") s"
}

negative rounding "(128 + 524288 - 174080)" "(127 + 524288 - 174080)"
negative booth "middle ^ low;" "middle | low;"
negative flags "assign flags_next = flags_weight_q;" "assign flags_next = flags_gradient_q;"

echo "blur loop proof: PASS, negative checks fail as expected, $(seconds "$begin") s in all"
