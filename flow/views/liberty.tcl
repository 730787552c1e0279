set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set top $::env(FLOW_TOP)
set dir $::env(VIEWS_DIR)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(FLOW_THREADS)

# This corner alone. With several corners loaded, write_timing_model gives
# every model the slow clock to output delay, which hides hold misses.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(FLOW_BUILD)/kit/$sram_master.lib
read_db $::env(VIEWS_DB)
read_spef $dir/$top.$corner.spef

# The SDC drives every input with a buf_2, and the model would count that
# driver's delay into each of its arcs: a data input's setup grows and its
# hold shrinks by it, which hides hold misses at the chip. No port gets a
# driving cell here, so that each arc starts at the block's port and the
# chip's own drivers are counted once, where the chip places them.
proc set_driving_cell {args} {}

# the mode's constraints on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(FLOW_SDC_HELPER)
tee -variable messages {read_sdc constraints/kmr.sdc}
if {[regexp -line {\[WARNING STA-\d+\].*not found.*} $messages line]} {
  error "constraints/kmr.sdc names nothing: $line"
}

# func models keep their plain names, shift models carry the mode
if {$mode eq "func"} {
  set library ${top}_$corner
  set model $dir/$top.$corner.lib
} else {
  set library ${top}_${mode}_$corner
  set model $dir/$top.$mode.$corner.lib
}
write_timing_model -library_name $library $model

set file [open $model]
set text [read $file]
close $file

set note "$top in $mode mode at $corner on extracted parasitics. SRAM timing is an estimate: the SRAM has a typical-only Liberty, used at every corner."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in $model"
}

# write_timing_model leaves the semicolon off the area
regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $text {\1;} text

# The supply ports come out as plain inputs. They become power and ground
# pins at the corner's voltage.
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : [dict get {POWER primary_power GROUND primary_ground} $type];\n      voltage_name : \"$name\";\n    }"
  if {![regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $pg_pin text]} {
    error "no pin $name in $model"
  }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

set file [open $model w]
puts -nonewline $file $text
close $file
