# Prints the [power] feed points of signoff/kmr.toml from the power grid:
# both ends of every met5 strap, 1 um inside the die on the strap's centre line.
#   openroad -no_init -exit flow/power_sources.tcl   (reads $FLOW_BUILD/pdn.odb)
read_db $::env(FLOW_BUILD)/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[ord::dbu_to_microns [$die xMin]] + 1.0}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]

puts "\[power\]"
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  puts "sources.$name = \["
  foreach edge [list $west $east] {
    foreach centre [lsort -integer -decreasing -unique $centres] {
      puts [format "  \[\"met5\", %.2f, %.2f\]," $edge [ord::dbu_to_microns $centre]]
    }
  }
  puts "\]"
}
