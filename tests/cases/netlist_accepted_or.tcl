# The AND2 at the D input of u_lookup.accepted becomes an OR2 of the same
# drive, so a lookup counts as accepted whenever either input is high.
set block [ord::get_db_block]
set flop [$block findInst {u_lookup.accepted$_DFF_P_}]
if {$flop eq "NULL"} {
  error "no flop of u_lookup.accepted"
}
# Hold buffers may stand between the gate and D.
set net [[$flop findITerm D] getNet]
set gate ""
while {$net ne "NULL"} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match BUF* [[$gate getMaster] getName]]} break
  set net [[$gate findITerm A] getNet]
}
if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
  error "the D input of u_lookup.accepted is not driven by an AND2"
}
set master [[ord::get_db] findMaster [regsub {^AND2} [[$gate getMaster] getName] OR2]]
$gate swapMaster $master
puts "changed [$gate getName] to [$master getName]"
