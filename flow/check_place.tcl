# Checks of the placed design for CI: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(PLACED_DB)]} {
  read_db $::env(PLACED_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# The constraints must read without a warning: a name that matches nothing is one, and so is a pin
# of an exception's list that is no timing endpoint (STA-1551), where the exception does nothing.
set sdc_log $::env(RESULTS_DIR)/check_place_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set file [open $sdc_log]
foreach line [split [read $file] "\n"] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "constraints: $line"
  }
}
close $file

# every endpoint timed
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set endpoint_report $::env(RESULTS_DIR)/check_place_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set file [open $endpoint_report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  lappend failures "unconstrained endpoints:\n$text"
}

# Macros: placed and fixed, on the manufacturing grid, inside the core and apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# Every supply pin on its net, and each supply net one connected grid with the macros and taps on it.
# Global placement leaves the cells off the rows, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(RESULTS_DIR)/check_place_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "flow-ci: FAIL $failure"
}
if {[llength $failures]} {
  puts "flow-ci: [llength $failures] placement checks failed"
  exit 1
}
puts "flow-ci: all placement checks passed"
