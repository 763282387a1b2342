# Placement with a spare flop in a channel, for the layout check
#
# Take the first scan flop whose data input sits on a tie cell's net, which
# makes it a spare by its connections, and move it to the middle of the
# first channel, on the row grid.
set block [ord::get_db_block]
set moved NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "No scan flop with its data input tied: the layout has no spare flop to move"
}
set channel NULL
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set channel [$blockage getBBox]
    break
  }
}
if {$channel eq "NULL"} {
  error "No soft blockage marks a channel"
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set x [expr {$row_x + (([$channel xMin] + [$channel xMax]) / 2 - $row_x) / $site_width * $site_width}]
set y [expr {$row_y + (([$channel yMin] + [$channel yMax]) / 2 - $row_y) / $row_height * $row_height}]
$moved setLocation $x $y
puts "Moved spare flop [$moved getName] to ($x, $y) in a channel"
