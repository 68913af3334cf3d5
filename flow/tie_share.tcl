# Ties shared at the macros' held pins
#
# The staging macros' write masks are held high, and the flow's tie repair gives each of their 512
# pins a tie cell of its own. Four neighbouring pins of a macro now share one tie cell, which keeps
# its net short on the macro's pin edge and its load under 0.1 pF. The shared ties are held, or the
# repair after placement splits them again.
set block [ord::get_db_block]
set removed 0
set kept 0
set held {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || ![string match TIE* [[$driver getMaster] getName]]} continue
    dict lappend groups [[$driver getMaster] getName] [list $iterm $driver $net]
  }
  dict for {master entries} $groups {
    set index 0
    foreach entry $entries {
      lassign $entry iterm driver net
      if {$index % 4 == 0} {
        set shared_net $net
        lappend held $net $driver
        incr kept
      } else {
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
      incr index
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "tie share: $kept tie cells at macro pins kept, $removed taken out"
