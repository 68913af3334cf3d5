# Own check of the clock trees on the routed layout: insertion delay (latency at every register and
# macro clock pin) and skew per clock domain, at SS with extracted parasitics, in one mode. Run with
# openroad -exit; DEF_FILE, SPEF_FILE and MODE (func or shift) name the inputs, and EXTRA_SDC may add
# a file after the mode's SDC. Limits from the specification: insertion at most 350 ps, skew at most
# 80 ps in each domain. Unlike sign-off's figures, the macros' clock pins count here. Skew is the
# latest late arrival less the earliest early one, so the 5 % derates count in it.
#
# In shift, scan_clk reaches the three functional trees through their muxes. Each tree is a domain
# of its own there, whose chains meet the others' through lockup latches or hold repair, so each is
# judged alone (the other two muxes held at 0) and the spread across all three is only reported.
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

# One clock's insertion and skew from the latency report, whose rise-to-rise part gives the earliest
# and latest latency and the skew; returns {earliest latest skew}, or {} where the report has none.
proc clock_latency {name} {
  with_output_to_variable text report_clock_latency
  if {[info exists ::env(SHOW_REPORT)]} {
    puts $text
  }
  set start [string first "Clock $name\n" $text]
  if {$start < 0} {
    return {}
  }
  set text [string range $text $start end]
  set next [string first "\nClock " $text 1]
  if {$next > 0} {
    set text [string range $text 0 $next]
  }
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s*([-0-9.]+)\s+skew} $text -> earliest latest skew]} {
    return {}
  }
  return [list $earliest $latest $skew]
}

proc judge {name label check_skew} {
  set figures [clock_latency $name]
  if {![llength $figures]} {
    incr ::failed
    puts "FAIL $label: the latency report could not be read"
    return
  }
  lassign $figures earliest latest skew
  set line [format "%s (%s): insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps" \
    $label $::env(MODE) $earliest $latest $::insertion_limit $skew]
  if {$check_skew} {
    append line [format " (at most %.0f)" $::skew_limit]
  } else {
    append line " (across the trees, not judged)"
  }
  if {$latest <= $::insertion_limit && (!$check_skew || $skew <= $::skew_limit)} {
    incr ::passed
    puts "PASS $line"
  } else {
    incr ::failed
    puts "FAIL $line"
  }
}

# The output pin of the first cell behind a clock port's buffers: the clock's mux
proc tree_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set cells [lsort -unique [lmap iterm $loads {$iterm getInst}]]
    if {[llength $cells] != 1} {
      error "clock tree: $port reaches [llength $cells] cells ahead of its mux"
    }
    set cell [lindex $cells 0]
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      return [get_pins [$cell getName]/[[$output getMTerm] getName]]
    }
    set net [$output getNet]
  }
}

if {$::env(MODE) eq "shift"} {
  set trees {core_clk ft_clk st_clk}
  set roots [lmap port $trees {tree_root $port}]
  foreach port $trees root $roots {
    set others [lsearch -all -inline -not -exact $roots $root]
    set_case_analysis 0 $others
    judge scan_clk "scan_clk on the $port tree" 1
    unset_case_analysis $others
  }
  judge scan_clk "scan_clk on all three trees" 0
} else {
  foreach clock [all_clocks] {
    judge [get_name $clock] [get_name $clock] 1
  }
}
puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
