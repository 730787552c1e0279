yosys -import

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set cells_lib $::env(FLOW_SLOW_LIB)
set sram_lib $::env(FLOW_SRAM_LIB)

# kit cells and the SRAM as black boxes
read_liberty -lib $cells_lib
read_liberty -lib $sram_lib

read_slang --keep-hierarchy --top $top {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# Units stay separate until mapping, so that the enable copies that the RTL
# registers along the data flow are not merged into one flop across the die.
# Multipliers are Booth-recoded, which timed better here than the plain array.
synth -top $top -run :fine -booth

# Carry chains go to Kogge-Stone prefix trees. The kit's full adder takes about
# 1.2 ns at the slow corner, so adders are left to ABC instead of extract_fa.
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v

# register names
splitnets
renames -wire t:*DFF*

# Enable flops would become the slow sedfx scan cells, so enables stay as muxes.
set dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfx*
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cells_lib {*}$dont_use_args
opt -purge

# ABC maps against the slow corner, delay first and then area where a path
# has room. Its default script (&nf) left carry chains of maj3 cells, about
# 0.75 ns each at ss, and missed the period by 3 ns on the temporal blend before
# any wire. The target is well under the period because ABC sees no wires,
# clock-to-output, setup or uncertainty.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 0.01"
close $file
set abc_script {+strash;dch;map,{D};cleanup;buffer;upsize,{D};dnsize,{D};stime,-p}

# Modules named in FLOW_ABC_FAST (module:picoseconds) are mapped first against
# a target of their own. A small module that the general target leaves slack
# is otherwise traded for area into a deep chain of gates.
if {[info exists ::env(FLOW_ABC_FAST)]} {
  foreach entry $::env(FLOW_ABC_FAST) {
    lassign [split $entry :] module delay
    abc -liberty $cells_lib {*}$dont_use_args -constr $constraints -D $delay -script $abc_script "$module\$*"
  }
}

abc -liberty $cells_lib {*}$dont_use_args -constr $constraints -D $::env(FLOW_ABC_DELAY_PS) \
  -script $abc_script

setundef -zero
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# cells by module
tee -o $build/synth_stat.txt stat -liberty $cells_lib -liberty $sram_lib

# Cells and nets keep their unit's instance path once flattened. The sort
# fixes the order in which the numbers are given: splitnets leaves wires in an
# order that changes from run to run, and so did the names without it.
sort
renames -enumerate
flatten
opt_clean -purge
check -assert -mapped
tee -a $build/synth_stat.txt stat -liberty $cells_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
