# Own check of the clock trees on the routed layout: insertion delay (latency at every register and
# macro clock pin) and skew per clock, at SS with extracted parasitics, in one mode. Run with
# openroad -exit; DEF_FILE, SPEF_FILE and MODE (func or shift) name the inputs, and EXTRA_SDC may add
# a file after the mode's SDC. Limits from the specification: insertion at most 350 ps, skew at most
# 80 ps in each domain. Unlike sign-off's figures, the macros' clock pins count here.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE INVBUF} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

set insertion_limit 350.0
set skew_limit 80.0
set passed 0
set failed 0

# The latency report has a block for each clock; its rise-to-rise part gives the latest latency and
# the skew.
with_output_to_variable text report_clock_latency
if {[info exists ::env(SHOW_REPORT)]} {
  puts $text
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set start [string first "Clock $name\n" $text]
  set block [string range $text $start end]
  set next [string first "\nClock " $block 1]
  if {$next > 0} {
    set block [string range $block 0 $next]
  }
  if {$start < 0 || ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s*([-0-9.]+)\s+skew} $block -> earliest latest skew]} {
    incr failed
    puts "FAIL $name: the latency report could not be read"
    continue
  }
  set line [format "%s (%s): insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)" \
    $name $::env(MODE) $earliest $latest $insertion_limit $skew $skew_limit]
  if {$latest <= $insertion_limit && $skew <= $skew_limit} {
    incr passed
    puts "PASS $line"
  } else {
    incr failed
    puts "FAIL $line"
  }
}
puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
