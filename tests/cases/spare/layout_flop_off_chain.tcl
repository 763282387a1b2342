# Placement with a functional flop taken off its scan chain, for the layout
# check
#
# Follow chain 3 from scan_in[3] through the scan inputs to its 100th flop,
# connect the 101st flop's scan input to the net of the 100th's, which its
# predecessor drives, and leave the 100th flop's scan input open.
set block [ord::get_db_block]
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return NULL
}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flops {}
while {[llength $flops] < 101} {
  set flop [next_flop $net]
  if {$flop eq "NULL"} {
    error "Chain 3 ends after [llength $flops] flops"
  }
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}
set taken [lindex $flops 99]
set next [lindex $flops 100]
set input [[$taken findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input
[$taken findITerm SI] disconnect
puts "Took [$taken getName] off chain 3: [$next getName] now follows its predecessor"
