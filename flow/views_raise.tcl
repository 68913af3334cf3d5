# Input checks of a written Liberty model against sign-off's timer (OpenSTA), for one mode and corner.
# The model is written by the layout tool's timer, whose clock slews differ from OpenSTA's at some
# cells (the ft clock mux's falling output: 16.6 ps there, 22.2 ps in OpenSTA), so this session times
# every input again as sign-off does and raises each table that asks less (flow/views_arcs.tcl).
# The register libraries are read as sign-off reads them, from the copies in VIEWS_LIBS.
rename read_liberty ::views_read_liberty
proc read_liberty {path} {
  set copy [file join $::env(VIEWS_LIBS) [file tail $path]]
  ::views_read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
source flow/views_load.tcl
set mode $::env(MODE)
read_sdc $::env(VIEWS_OUT)/logs/model_${mode}_$corner.sdc
read_sdc constraints/views_model.sdc
source flow/views_arcs.tcl
