# Pins by interface: host and remap update on the north edge, the two tier ports on the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set centre [expr {$width / 2}]

# Bits of the given ports, bus bits in ascending order
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set index 0
    while {[$block findBTerm "$name\[$index\]"] ne "NULL"} {
      lappend bits "$name\[$index\]"
      incr index
    }
    if {$index == 0} {
      error "pins: no port $name"
    }
  }
  return $bits
}

# Spreads pins evenly from x_start towards x_end on one edge
proc place_edge {bits y x_start x_end} {
  set count [llength $bits]
  set step [expr {($x_end - $x_start) / max($count - 1, 1)}]
  set x $x_start
  foreach bit $bits {
    place_pin -pin_name $bit -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Fast tier on the west half of the south edge: write data at the west end, commands with ft_clk
# and ft_rst_n about a quarter of the way in, read returns towards the centre. The slow tier mirrors it.
set edge_gap 1.0
set half_gap 2.0
foreach {tier x_start x_end} [list ft $edge_gap [expr {$centre - $half_gap}] \
                                   st [expr {$width - $edge_gap}] [expr {$centre + $half_gap}]] {
  set bits [port_bits $block [list ${tier}_wr_data ${tier}_wr_valid ${tier}_wr_ready ${tier}_cmd_addr \
    ${tier}_clk ${tier}_rst_n ${tier}_cmd_write ${tier}_cmd_host ${tier}_cmd_tag ${tier}_cmd_valid \
    ${tier}_cmd_ready ${tier}_rd_valid ${tier}_rd_data]]
  place_edge $bits 0 $x_start $x_end
}

# North centre: core_clk with scan_clk beside it, core_rst_n on the other side
set north_pitch 0.48
place_pin -pin_name core_clk -layer M5 -location [list $centre $height] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$centre + $north_pitch}] $height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre - $north_pitch}] $height] -force_to_die_boundary

# host request west of the centre, remap update east of it
set bits [port_bits $block {host_req_valid host_req_ready host_req_opcode host_req_tag host_req_addr}]
set x_start [expr {$centre - 3 * $north_pitch}]
place_edge $bits $height $x_start [expr {$x_start - ([llength $bits] - 1) * $north_pitch}]

set bits [port_bits $block {remap_valid remap_ready remap_status remap_lines remap_started remap_slow_page remap_fast_page}]
set x_start [expr {$centre + 3 * $north_pitch}]
place_edge $bits $height $x_start [expr {$x_start + ([llength $bits] - 1) * $north_pitch}]

# other scan pins at the north-east end
set bits [port_bits $block {scan_mode scan_en scan_in scan_out}]
set x_start [expr {$width - $edge_gap - ([llength $bits] - 1) * $north_pitch}]
place_edge $bits $height $x_start [expr {$width - $edge_gap}]
