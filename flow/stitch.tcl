# Scan chain stitching

set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster $port_buffer]

# Order flops in rows of 2.16 um, alternately west to east and back
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 2160)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Find the clock gate that drives a flop, or the root for an ungated one
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return root
}

# Order flops gate by gate, each gate's flops in a serpentine and the gates
# from south to north. A link from one clock gate's subtree to another sees
# the skew and derates of both branches, and such links took most of the
# hold buffers when chains followed location alone.
proc gate_ordered {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $gate]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    set group [serpentine [dict get $groups [lindex $item 1]]]
    if {[llength $ordered]} {
      lassign [[lindex $ordered end] getLocation] last_x last_y
      lassign [[lindex $group 0] getLocation] first_x first_y
      lassign [[lindex $group end] getLocation] end_x end_y
      if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
        set group [lreverse $group]
      }
    }
    lappend ordered {*}$group
  }
  return $ordered
}

# Split the core clock's flops into balanced strips from west to east
set clk_flops [clock_domain_flops clk]
set reg_flops [clock_domain_flops reg_clk]
set by_x {}
foreach inst $clk_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  lappend chains [gate_ordered $strip]
}
lappend chains [gate_ordered $reg_flops]

# Check that every scan flop is on one of the two clocks
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$scan_count != [llength $clk_flops] + [llength $reg_flops]} {
  error "Scan flops $scan_count, on clk [llength $clk_flops], on reg_clk [llength $reg_flops]"
}

# Move a synchronizer's first stage away from the end of its chain, since
# its output would then be captured at scan_out from a metastable flop
set sync_pattern "\[./\]([join $sync_first_stage |])\\M"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [regexp $sync_pattern [[lindex $flops $end] getName]]} {
    incr end -1
  }
  if {$end != [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
    lset chains $chain $flops
  }
}

# Stitch each chain from scan_in to scan_out. The scan flops have only QN,
# so each stage inverts the shifted data.
set report [open $build_dir/scan_chains.rpt w]
puts $report "chain clock flops scan_out first last"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # Drive scan_out from the last flop through a buffer, in place of the
  # tie cell and the buffers that synthesis left on it
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      error "scan_out\[$chain\] is driven by [$inst getName] ($master), not by a constant"
    }
    set upstream [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    set driver NULL
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
      set driver [$upstream getFirstOutput]
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < $clk_chains ? "clk" : "reg_clk"}]
  set polarity [expr {[llength $flops] % 2 ? "inverted" : "true"}]
  puts $report [format "%d %s %d %s %s %s" $chain $clock [llength $flops] $polarity \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "Chain %2d on %-7s %5d flops" $chain $clock [llength $flops]]
}
close $report
