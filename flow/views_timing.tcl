# Liberty model of the block at one corner, in one mode
source flow/views_load.tcl

# write_timing_model counts the driving cell of a clock port into every arc, so the model is made
# from the mode's flat SDC without its set_driving_cell lines.
set mode $::env(MODE)
set flat [open $::env(VIEWS_OUT)/pme_top_$mode.sdc]
set model_sdc $::env(VIEWS_OUT)/logs/model_${mode}_$corner.sdc
set target [open $model_sdc w]
foreach line [split [read $flat] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $flat
close $target
read_sdc $model_sdc
read_sdc constraints/views_model.sdc

write_timing_model -library_name pme_top_${mode}_$corner -cell_name pme_top $::env(VIEWS_OUT)/pme_top_${mode}_$corner.lib
