# Arcs of a written Liberty model against sign-off's timer (OpenSTA), for one mode and corner.
# The model is written by the layout tool's timer, whose clock slews differ from OpenSTA's at some
# cells (the ft clock mux's falling output: 16.6 ps there, 22.2 ps in OpenSTA), so this session times
# every input, output and clock pin again as sign-off does and moves each table that asks less of
# the top than the block needs (flow/views_arcs.tcl).
# The register libraries are read as sign-off reads them, from the copies in VIEWS_LIBS.
rename read_liberty ::views_read_liberty
proc read_liberty {path} {
  set copy [file join $::env(VIEWS_LIBS) [file tail $path]]
  ::views_read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
source flow/views_load.tcl
set mode $::env(MODE)
set model_sdc $::env(VIEWS_OUT)/logs/model_${mode}_$corner.sdc
read_sdc $model_sdc
read_sdc constraints/views_model.sdc

# held ports, output loads and global derates of the SDC
#
# Ports held by case analysis have no paths. OpenSTA's search from one of them (the functional clocks
# in shift) had not ended after 90 minutes, so they are left out of the timing of the inputs.
set held_ports {}
set loads {}
set derates {early 1.0 late 1.0}
set sdc [open $model_sdc]
foreach line [split [read $sdc] \n] {
  set line [string trim $line]
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> name]} {
    lappend held_ports $name
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load name]} {
    dict set loads $name $load
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> which value]} {
    dict set derates $which $value
  }
}
close $sdc
puts "views-raise: held by case analysis: $held_ports"
source flow/views_arcs.tcl
