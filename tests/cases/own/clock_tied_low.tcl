# Bad input of the clocked-register check: tie one functional register's
# clock pin low on a spare cluster's tie-low net, as a cut clock would be

set block [ord::get_db_block]
set low NULL
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    set low $net
    break
  }
}
if {$low eq "NULL"} {
  error "no tie-low net to tie a clock to"
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    $clock disconnect
    $clock connect $low
    puts "Tied [$inst getName]/CLK to [$low getName]"
    break
  }
}
