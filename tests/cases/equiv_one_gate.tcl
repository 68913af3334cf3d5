# Bad input for the equivalence check: one two-input AND gate of the logic becomes an OR gate
set block [ord::get_db_block]
set changed ""
foreach inst [$block getInsts] {
  if {[regexp {^AND2x2_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix] && [string match _*_ [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster OR2x2_$suffix]
    set changed [$inst getName]
    break
  }
}
if {$changed eq ""} {
  error "no AND2x2 gate to change"
}
puts "bad input: $changed is now an OR2x2"
