#!/usr/bin/env bash
# Proof that every clock gate in front of a reset register is open while its domain's reset is asserted
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${PROOF_DIR:-$root/build/proof}/gate_reset"
export TMPDIR="${TMPDIR:-/tmp}"
mkdir -p "$work"

top=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t macros < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
macro_libs=()
for macro in "${macros[@]}"; do
  macro_libs+=("${PDK_ROOT:?PDK_ROOT must point to the kit}/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib")
done
macro_types=$(IFS=,; echo "${macros[*]}")

seconds() {
  echo $(( $(date +%s) - $1 ))
}

run_yosys() {
  local script="$1"
  if ! yosys -q -l "${script%.ys}_yosys.log" -s "$script" > /dev/null 2>&1; then
    echo "yosys error, see ${script%.ys}_yosys.log"
    exit 2
  fi
}

# Select pattern for one object name, with the wildcard and escape characters escaped
pattern() {
  printf '%s' "$1" | sed 's/[][*?\\]/\\&/g'
}

lines() {
  grep -c . "$1" || true
}

# Runs the proof on the RTL under one source root and writes one line per gate
# (instance, domain, registers, reset registers, result, log) to $dir/results.txt.
prove() {
  local dir="$1"
  local rtl="$2"
  mkdir -p "$dir"
  rm -f "$dir"/*.txt "$dir"/*.ys "$dir"/*.log

  # elaboration
  # Gates and reset synchronizers stay cells through the first flatten, so that
  # they can be listed and their clock and reset nets queried by port.
  local reads=""
  for lib in "${macro_libs[@]}"; do
    reads+="read_liberty -lib $lib"$'\n'
  done
  cat > "$dir/elaborate.ys" <<YS
${reads}read_slang --keep-hierarchy --top $top $here/sky130_clock_gate_cell.sv ${sources[*]/#/$rtl/}
hierarchy -check -top $top
proc
setattr -mod -set keep_hierarchy 1 kmr_clock_gate kmr_clock_gate\$* kmr_reset_sync kmr_reset_sync\$*
flatten
opt_clean
cd $top
select -write $dir/gates.txt t:kmr_clock_gate t:kmr_clock_gate\$* %u
select -write $dir/syncs.txt t:kmr_reset_sync t:kmr_reset_sync\$* %u
cd
write_rtlil $dir/kept.il
YS
  run_yosys "$dir/elaborate.ys"

  mapfile -t gates < <(sed 's|^[^/]*/||' "$dir/gates.txt")
  mapfile -t syncs < <(sed 's|^[^/]*/||' "$dir/syncs.txt")
  if [ "${#gates[@]}" -eq 0 ] || [ "${#syncs[@]}" -eq 0 ]; then
    echo "no clock gate or no reset synchronizer found, see $dir/elaborate_yosys.log"
    exit 2
  fi

  # clock domains
  # A gate belongs to the domain of the reset synchronizer that is clocked by
  # the same net as the gate's clk pin.
  {
    echo "read_rtlil $dir/kept.il"
    echo "cd $top"
    for index in "${!syncs[@]}"; do
      local sync
      sync=$(pattern "${syncs[$index]}")
      echo "select -write $dir/sync_${index}_clock.txt $sync %x:+[clk] w:* %i"
      echo "select -write $dir/sync_${index}_reset.txt $sync %x:+[rst_out_n] w:* %i"
      echo "select -write $dir/sync_${index}_gates.txt $sync %x:+[clk] w:* %i %x:+[clk] t:kmr_clock_gate t:kmr_clock_gate\$* %u %i"
    done
  } > "$dir/domains.ys"
  run_yosys "$dir/domains.ys"

  declare -A domain_of=()
  declare -A reset_of=()
  declare -A sync_of=()
  for index in "${!syncs[@]}"; do
    local clock reset
    clock=$(sed 's|^[^/]*/||' "$dir/sync_${index}_clock.txt")
    reset=$(sed 's|^[^/]*/||' "$dir/sync_${index}_reset.txt")
    if [ "$(wc -l < "$dir/sync_${index}_clock.txt")" -ne 1 ] || [ "$(wc -l < "$dir/sync_${index}_reset.txt")" -ne 1 ]; then
      echo "${syncs[$index]}: clock or reset net not found"
      exit 2
    fi
    while read -r gate; do
      [ -n "$gate" ] || continue
      if [ -n "${domain_of[$gate]:-}" ]; then
        echo "$gate: in two domains"
        exit 2
      fi
      domain_of[$gate]="$clock"
      reset_of[$gate]="$reset"
      sync_of[$gate]="$index"
    done < <(sed 's|^[^/]*/||' "$dir/sync_${index}_gates.txt")
  done

  local unmapped=0
  for gate in "${gates[@]}"; do
    if [ -z "${domain_of[$gate]:-}" ]; then
      echo "$top.$gate: no reset synchronizer on its clock"
      unmapped=1
    fi
  done
  if [ "$unmapped" -ne 0 ]; then
    exit 2
  fi

  # reset registers
  # A register counts when its domain reset reaches a pin it samples (D, EN, SRST, or a memory's ADDR, DATA and EN)
  # through logic alone, so a reset in any coding is found, and a register outside that fan-out can never see it.
  local traverse="-[Q,gated_clk,rst_out_n]:-$macro_types"
  local sampled="+[D,EN,SRST,ADDR,DATA]"
  {
    echo "read_rtlil $dir/kept.il"
    echo "cd $top"
    echo "splitnets"
    for index in "${!syncs[@]}"; do
      local reset
      reset=$(sed 's|^[^/]*/||' "$dir/sync_${index}_reset.txt")
      echo "select -set reset_$index w:$(pattern "$reset") %co*:$traverse w:* %i %co:$sampled w:* %d"
      echo "select -write $dir/sync_${index}_registers.txt @reset_$index %x:+[CLK] w:* %i %co:+[CLK] @reset_$index %i"
    done
    for index in "${!gates[@]}"; do
      local gate
      gate=$(pattern "${gates[$index]}")
      echo "select -set clock_$index $gate %x:+[gated_clk] w:* %i"
      echo "select -assert-count 1 @clock_$index"
      echo "select -write $dir/gate_${index}_loads.txt @clock_$index %x w:* %d $gate %d"
      echo "select -write $dir/gate_${index}_registers.txt @clock_$index %co:+[CLK] w:* %d"
      echo "select -write $dir/gate_${index}_reset.txt @clock_$index %co:+[CLK] w:* %d @reset_${sync_of[${gates[$index]}]} %i"
    done
  } > "$dir/classify.ys"
  run_yosys "$dir/classify.ys"

  for index in "${!syncs[@]}"; do
    if [ "$(lines "$dir/sync_${index}_registers.txt")" -eq 0 ]; then
      echo "${syncs[$index]}: its reset reaches no register, see $dir/classify_yosys.log"
      exit 2
    fi
  done

  declare -A registers_of=()
  declare -A resets_of=()
  declare -A fault_of=()
  local gates_to_prove=()
  for index in "${!gates[@]}"; do
    local gate="${gates[$index]}"
    registers_of[$gate]=$(lines "$dir/gate_${index}_registers.txt")
    resets_of[$gate]=$(lines "$dir/gate_${index}_reset.txt")
    if [ "${registers_of[$gate]}" -eq 0 ]; then
      fault_of[$gate]=NO-REGISTER
    elif ! cmp -s <(sort "$dir/gate_${index}_loads.txt") <(sort "$dir/gate_${index}_registers.txt"); then
      fault_of[$gate]=NOT-A-CLOCK-PIN
    elif [ "${resets_of[$gate]}" -gt 0 ]; then
      gates_to_prove+=("$index")
    fi
  done

  # combinational cut
  # Every register, latch and memory word is removed and the macros with them,
  # so their outputs are free and the enable is proved for every state and
  # input. The reset check shows that each asserted reset can be satisfied.
  {
    echo "read_rtlil $dir/kept.il"
    echo "setattr -mod -unset keep_hierarchy kmr_clock_gate kmr_clock_gate\$* kmr_reset_sync kmr_reset_sync\$*"
    echo "flatten"
    echo "memory"
    echo "delete t:\$*ff t:\$*dff* t:\$*dffe* t:\$*latch* t:\$sr t:\$_SR_*"
    echo "delete t:* t:\$* %d"
    echo "select -assert-none t:\$*ff* t:\$*latch* t:\$mem* t:* t:\$* %d %u"
    echo "cd $top"
    for index in "${!syncs[@]}"; do
      local reset
      reset=$(sed 's|^[^/]*/||' "$dir/sync_${index}_reset.txt")
      echo "tee -q -o $dir/reset_$index.log sat -set $reset 0 -timeout 60 w:$(pattern "$reset") %ci*"
    done
    for index in "${gates_to_prove[@]}"; do
      local gate="${gates[$index]}"
      local enable="$gate.enable"
      local reset="${reset_of[$gate]}"
      echo "select -assert-count 1 w:$(pattern "$enable")"
      echo "tee -q -o $dir/gate_$index.log sat -prove $enable 1 -set $reset 0 -timeout 60 w:$(pattern "$enable") %ci* w:$(pattern "$reset") %ci* %u"
    done
  } > "$dir/prove.ys"
  run_yosys "$dir/prove.ys"

  for index in "${!syncs[@]}"; do
    if ! grep -q "SAT solving finished - model found" "$dir/reset_$index.log"; then
      echo "${syncs[$index]}: reset cannot be asserted, see $dir/reset_$index.log"
      exit 2
    fi
  done

  for index in "${!gates[@]}"; do
    local gate="${gates[$index]}"
    local result log="$dir/gate_$index.log"
    if [ -n "${fault_of[$gate]:-}" ]; then
      result="${fault_of[$gate]}"
      log="$dir/gate_${index}_loads.txt"
    elif [ "${resets_of[$gate]}" -eq 0 ]; then
      result=EXEMPT
      log="$dir/gate_${index}_registers.txt"
    elif grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
      result=PROVED
    elif grep -q "SAT proof finished - model found: FAIL" "$log"; then
      result=FAILED
    else
      result=UNDECIDED
    fi
    printf '%s %s/%s %s %s %s %s\n' "$top.$gate" "${domain_of[$gate]}" "${reset_of[$gate]}" \
      "${registers_of[$gate]}" "${resets_of[$gate]}" "$result" "$log"
  done | sort > "$dir/results.txt"
}

# Counts by result, with faults of the gated clock counted as failed
count() {
  local file="$1"
  local total proved exempt failed
  total=$(lines "$file")
  proved=$(awk '$5 == "PROVED"' "$file" | grep -c . || true)
  exempt=$(awk '$5 == "EXEMPT"' "$file" | grep -c . || true)
  failed=$(awk '$5 == "FAILED" || $5 == "NO-REGISTER" || $5 == "NOT-A-CLOCK-PIN"' "$file" | grep -c . || true)
  echo "$proved proved, $exempt exempt, $failed failed, $(( total - proved - exempt - failed )) undecided of $total gates"
}

# Copy of the RTL under $1 for a negative check
copy_rtl() {
  local copy="$1"
  rm -rf "$copy/rtl"
  for source in "${sources[@]}"; do
    mkdir -p "$copy/rtl/$(dirname "$source")"
    cp "$root/$source" "$copy/rtl/$source"
  done
}

# proof
begin=$(date +%s)
prove "$work/design" "$root"
status=0
while read -r gate domain registers resets result log; do
  case "$result" in
    PROVED)
      printf '%-45s %-16s registers: %-3s reset registers: %-3s %s\n' "$gate" "$domain" "$registers" "$resets" "$result"
      ;;
    EXEMPT)
      printf '%-45s %-16s registers: %-3s exempt (no reset register)\n' "$gate" "$domain" "$registers"
      ;;
    NO-REGISTER)
      printf '%-45s %-16s FAILED, its gated clock drives no register, see %s\n' "$gate" "$domain" "$log"
      status=1
      ;;
    NOT-A-CLOCK-PIN)
      printf '%-45s %-16s FAILED, its gated clock reaches a pin other than a register clock, see %s\n' "$gate" "$domain" "$log"
      status=1
      ;;
    *)
      printf '%-45s %-16s registers: %-3s reset registers: %-3s %s, see %s\n' "$gate" "$domain" "$registers" "$resets" "$result" "$log"
      status=1
      ;;
  esac
done < "$work/design/results.txt"
summary=$(count "$work/design/results.txt")
echo "design: $summary in $(seconds "$begin") s"

# Negative check of the proof. The reset term is taken out of one gate's
# enable in a copy of the RTL, and that gate must then fail the proof.
start=$(date +%s)
copy="$work/negative"
altered="kmr_blur.sv"
altered_gate="$top.u_blur.u_state_gate"
copy_rtl "$copy"
sed -i '/u_state_gate (/,/);/ s/ | !rst_n)/)/' "$copy/rtl/rtl/$altered"
if cmp -s "$root/rtl/$altered" "$copy/rtl/rtl/$altered"; then
  echo "negative check: reset term of u_state_gate not found in $altered"
  exit 1
fi
prove "$copy" "$copy/rtl"
negative=$(awk -v gate="$altered_gate" '$1 == gate { print $5 }' "$copy/results.txt")
echo "negative check: $altered_gate without its reset term is ${negative:-not found}, $(count "$copy/results.txt") in $(seconds "$start") s"
if [ "$negative" != FAILED ]; then
  echo "negative check: the altered gate was not shown to fail"
  status=1
fi

# Negative check of the classification. One register behind u_saved_gate gets
# a synchronous reset in a copy of the RTL, so every line buffer's u_saved_gate
# must then need the proof and fail it.
start=$(date +%s)
copy="$work/negative_reset"
altered="kmr_linebuf.sv"
copy_rtl "$copy"
python3 - "$copy/rtl/rtl/$altered" <<'PY'
import sys

path = sys.argv[1]
text = open(path).read()
old = "    saved_a_q <= data_a[29:10];\n"
new = (
    "    if (!rst_n) begin\n"
    "      saved_a_q <= '0;\n"
    "    end else begin\n"
    "      saved_a_q <= data_a[29:10];\n"
    "    end\n"
)
if text.count(old) != 1:
    sys.exit(f"negative check: assignment of saved_a_q not found in {path}")
open(path, "w").write(text.replace(old, new))
PY
prove "$copy" "$copy/rtl"
saved_gates=$(awk '$1 ~ /\.u_saved_gate$/' "$copy/results.txt" | grep -c . || true)
saved_failed=$(awk '$1 ~ /\.u_saved_gate$/ && $4 >= 1 && $5 == "FAILED"' "$copy/results.txt" | grep -c . || true)
echo "negative check: u_saved_gate with a reset on saved_a_q fails in $saved_failed of $saved_gates line buffers, $(count "$copy/results.txt") in $(seconds "$start") s"
if [ "$saved_gates" -eq 0 ] || [ "$saved_failed" -ne "$saved_gates" ]; then
  echo "negative check: the gate in front of the new reset register was not shown to fail"
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "gate reset proof: FAIL, $summary, $(seconds "$begin") s in all"
  exit 1
fi
echo "gate reset proof: PASS, $summary, both negative checks fail as expected, $(seconds "$begin") s in all"
