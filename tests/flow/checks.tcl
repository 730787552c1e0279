# result lines of the floorplan and pool checks
set block [ord::get_db_block]
set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
