--- a/tests/proof/run_proof.sh
+++ b/tests/proof/run_proof.sh
@@ -12,14 +12,15 @@
 
 # Loop lemma for one closing-form source. The registers are cut, the closing
 # form's weight-stage registers are tied to the values that the plain form's
-# registers imply, and every weight, target and state is evaluated.
+# registers imply, and every weight, target, state and snap field is evaluated.
 run_lemma() {
   local name="$1"
   local closed="$2"
+  local snap="${3:-$root/rtl/kmr_blur_snap.sv}"
   local dir="$work/$name"
   mkdir -p "$dir"
   cat > "$dir/lemma.ys" <<YS
-read_slang --top kmr_blur_miter $root/rtl/kmr_pkg.sv $here/sky130_clock_gate_cell.sv $root/rtl/kmr_clock_gate.sv $root/rtl/kmr_blur_plain.sv $root/rtl/kmr_blur_adder.sv $root/rtl/kmr_blur_clamp.sv $closed $here/kmr_blur_miter.sv
+read_slang --top kmr_blur_miter $root/rtl/kmr_pkg.sv $here/sky130_clock_gate_cell.sv $root/rtl/kmr_clock_gate.sv $root/rtl/kmr_blur_plain.sv $root/rtl/kmr_blur_adder.sv $root/rtl/kmr_blur_clamp.sv $snap $closed $here/kmr_blur_miter.sv
 hierarchy -top kmr_blur_miter
 proc
 flatten
@@ -44,7 +45,7 @@
   fi
   local status=0
   "$work/aig_exhaust" "$dir/lemma.aag" "$dir/lemma.map" \
-    u_plain.weight_q u_plain.target_q u_plain.state_q > "$dir/lemma.log" 2>&1 || status=$?
+    u_plain.weight_q u_plain.target_q u_plain.state_q snap > "$dir/lemma.log" 2>&1 || status=$?
   if [ "$status" -gt 1 ]; then
     echo "$name: evaluation error, see $dir/lemma.log"
     exit 2
@@ -60,6 +61,7 @@
 run_parts() {
   local name="$1"
   local closed="$2"
+  local snap="${3:-$root/rtl/kmr_blur_snap.sv}"
   cat > "$work/$name.sby" <<SBY
 [tasks]
 compare
@@ -74,9 +76,9 @@
 smtbmc yices
 
 [script]
-compare: read_slang --top kmr_blur_miter -G PART=0 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
-load: read_slang --top kmr_blur_miter -G PART=1 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
-hold: read_slang --top kmr_blur_miter -G PART=2 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur.sv kmr_blur_miter.sv
+compare: read_slang --top kmr_blur_miter -G PART=0 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur_snap.sv kmr_blur.sv kmr_blur_miter.sv
+load: read_slang --top kmr_blur_miter -G PART=1 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur_snap.sv kmr_blur.sv kmr_blur_miter.sv
+hold: read_slang --top kmr_blur_miter -G PART=2 kmr_pkg.sv sky130_clock_gate_cell.sv kmr_clock_gate.sv kmr_blur_plain.sv kmr_blur_adder.sv kmr_blur_clamp.sv kmr_blur_snap.sv kmr_blur.sv kmr_blur_miter.sv
 prep -top kmr_blur_miter
 flatten
 formalff -declockgate
@@ -94,6 +96,7 @@
 $root/rtl/kmr_blur_plain.sv
 $root/rtl/kmr_blur_adder.sv
 $root/rtl/kmr_blur_clamp.sv
+kmr_blur_snap.sv $snap
 kmr_blur.sv $closed
 $here/kmr_blur_miter.sv
 SBY
@@ -132,28 +135,41 @@
 fi
 echo "sequential proof: PASS in $(seconds "$start") s (compare, load and hold by 1-induction)"
 
-# Negative checks. Each altered copy of kmr_blur must fail the proof.
+# Negative checks. Each altered copy of kmr_blur or kmr_blur_snap must fail
+# the proof.
 negative() {
   local name="$1"
-  local from="$2"
-  local to="$3"
-  local copy="$work/negative/kmr_blur_$name.sv"
+  local module="$2"
+  local from="$3"
+  local to="$4"
+  local copy="$work/negative/${module}_$name.sv"
   mkdir -p "$work/negative"
-  sed "s/$from/$to/" "$root/rtl/kmr_blur.sv" > "$copy"
-  if cmp -s "$root/rtl/kmr_blur.sv" "$copy"; then
-    echo "negative check $name: text not found in kmr_blur.sv"
+  sed "s/$from/$to/" "$root/rtl/$module.sv" > "$copy"
+  if cmp -s "$root/rtl/$module.sv" "$copy"; then
+    echo "negative check $name: text not found in $module.sv"
     exit 1
   fi
+  local closed="$root/rtl/kmr_blur.sv"
+  local snap="$root/rtl/kmr_blur_snap.sv"
+  if [ "$module" = kmr_blur ]; then
+    closed="$copy"
+  else
+    snap="$copy"
+  fi
+  # The sequential parts take seconds and the lemma minutes, so the parts go first.
   local start=$(date +%s)
-  if run_lemma "lemma_$name" "$copy" && run_parts "$name" "$copy"; then
+  if run_parts "$name" "$closed" "$snap" && run_lemma "lemma_$name" "$closed" "$snap"; then
     echo "negative check $name: the altered copy was proved equal"
     exit 1
   fi
   echo "negative check $name: FAILS as expected in $(seconds "$start") s"
 }
 
-negative rounding "(128 + 524288 - 174080)" "(127 + 524288 - 174080)"
-negative booth "middle ^ low;" "middle | low;"
-negative flags "assign flags_next = flags_weight_q;" "assign flags_next = flags_gradient_q;"
+negative rounding kmr_blur "(128 + 524288 - 174080)" "(127 + 524288 - 174080)"
+negative booth kmr_blur "middle ^ low;" "middle | low;"
+negative flags kmr_blur "assign flags_next = flags_weight_q;" "assign flags_next = flags_gradient_q;"
+
+# the low threshold one code up, so that a state of D + 1 is forced to 0
+negative snap_boundary kmr_blur_snap "~field, 2'b11}" "~field, 2'b10}"
 
 echo "blur loop proof: PASS, negative checks fail as expected, $(seconds "$begin") s in all"
--- a/tests/proof/kmr_blur_miter.sv
+++ b/tests/proof/kmr_blur_miter.sv
@@ -15,6 +15,7 @@
   input  logic [9:0] x,
   input  logic [8:0] w_base,
   input  logic [7:0] w_gain,
+  input  logic [3:0] snap,
   output logic loop_fault
 );
 
@@ -42,6 +43,7 @@
     .x          (x),
     .w_base     (w_base),
     .w_gain     (w_gain),
+    .snap       (snap),
     .en_out     (plain_en_out),
     .flags_out  (plain_flags_out),
     .state      (plain_state),
@@ -58,6 +60,7 @@
     .x          (x),
     .w_base     (w_base),
     .w_gain     (w_gain),
+    .snap       (snap),
     .en_out     (closed_en_out),
     .flags_out  (closed_flags_out),
     .state      (closed_state),
