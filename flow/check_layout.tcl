# Floorplan and scan check

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

if {[info exists ::env(LAYOUT_EDIT)]} {
  puts "Applying $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc inside {box x y} {
  expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Starting utilization and outline
check {abs([$die dx] - round($die_width * $dbu)) <= 1 && abs([$die dy] - round($die_height * $dbu)) <= 1} \
  [format "die %s x %s um against the fixed %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
set sram_area 0
set srams {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY]}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
set start [expr {($synth_area * $dbu * $dbu + $sram_area) / $core_area}]
set aspect [expr {[$core dx] / double([$core dy])}]
set sram_width [[[lindex $srams 0] getBBox] getDX]
set row_limited [expr {[$core dx] - 12 * $sram_width < 6 * ($channel_min + $row_block) * $dbu}]

# Hold the starting utilization within 1% of its target even where the SRAM
# row sets the width, since a row-limited outline could otherwise stay large
# for a smaller netlist and recover no area
check {abs($start / $utilization - 1) <= 0.01} \
  [format "starting utilization %.2f%% against %.1f%%, within %.2f%% to %.2f%%" [expr {100 * $start}] \
    [expr {100 * $utilization}] [expr {99 * $utilization}] [expr {101 * $utilization}]]
check {abs($aspect - $aspect_ratio) <= 0.1 * $aspect_ratio || ($row_limited && $aspect > $aspect_ratio)} [format "core aspect %.2f against %.2f" $aspect $aspect_ratio]

# Stop after the outline when only the floorplan is checked
if {[info exists ::env(CHECK_OUTLINE_ONLY)]} {
  if {$failures} {
    error "$failures outline checks failed"
  }
  puts "Outline checks passed"
  exit
}

# SRAM row: order, orientation, flush with the core top, channels
set expected {}
foreach memory $macro_order {
  foreach part $macro_parts {
    lappend expected "u_l1_$memory.u_sram_$part.u_ram"
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set names {}
set orients {}
foreach inst $srams {
  lappend names [string map {/ .} [$inst getName]]
  lappend orients [$inst getOrient]
  check {[[$inst getBBox] yMax] == [$core yMax]} "[$inst getName] flush with the core top"
}
check {$names eq $expected} "SRAM order west to east: $names"
check {$orients eq {MY R0 MY R0 MY R0 MY R0 MY R0 MY R0}} "SRAM orientations $orients"
for {set pair 0} {$pair < 6} {incr pair} {
  set west [[lindex $srams [expr {2 * $pair}]] getBBox]
  set east [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
  set channel [expr {[$east xMin] - [$west xMax]}]
  check {$channel >= $channel_min * $dbu} "channel $pair is [um $channel] um wide"
}

# Spare cells (specification, section "Spare cells"), in a configuration
# that sets a spare mix. A spare is known by its connections, not by its
# name or cell: every connected input on a tie cell's net, at least one
# such input, and every output driving nothing. A spare that a later fix
# puts into use is then logic. An open input leaves a spare a spare, and
# the spare checks below fail on it. A tie cell whose every load is a spare,
# or that has none, belongs to the reserve.
set have_spares [info exists spare_gates]
set spares [dict create]
set spare_open {}
set tied_loaded {}
proc is_tie_master {name} {
  return [regexp {^TIE(HI|LO)} $name]
}
proc tie_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_master [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc drives_nothing {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
if {$have_spares} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [is_tie_master [$master getName]]} {
      continue
    }
    set tied 0
    set open {}
    set outputs {}
    set logic 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        if {[$iterm getNet] eq "NULL"} {
          lappend open [[$iterm getMTerm] getName]
        } elseif {[tie_of [$iterm getNet]] ne "NULL"} {
          incr tied
        } else {
          set logic 1
        }
      } elseif {$io eq "OUTPUT"} {
        lappend outputs $iterm
      }
    }
    if {$logic || !$tied || ![llength $outputs]} {
      continue
    }
    set loaded {}
    foreach iterm $outputs {
      if {![drives_nothing $iterm]} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loaded]} {
      lappend tied_loaded {*}$loaded
      continue
    }
    dict set spares [$inst getName] $inst
    foreach pin $open {
      lappend spare_open "[$inst getName]/$pin"
    }
  }
}

# Keep-outs: no cell over an SRAM, no register in a channel, soft blockages kept
set soft 0
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
    lappend channels [$blockage getBBox]
  }
}
check {$soft == 6} "$soft soft blockages over the channels"
set over_sram 0
set registers_in_channels 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach sram $srams {
    if {[inside [$sram getBBox] $x $y]} {
      incr over_sram
    }
  }
}
# Count every register, spares included, where the configuration has spares
set register_pattern [expr {$have_spares ? {^(SDF|DFF|DHL|DLL)} : {^SDFH}}]
foreach inst [$block getInsts] {
  if {![regexp $register_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    if {[inside $channel $x $y]} {
      incr registers_in_channels
      puts "  register [$inst getName] in a channel"
    }
  }
}
check {$over_sram == 0} "$over_sram cells over the SRAMs"
check {$registers_in_channels == 0} "$registers_in_channels registers in the channels"

# Spare checks at placement: the cells present, every input tied, every
# output open, no spare flop in a channel, and the clusters' count and mix.
# The spares tied to one pair of tie cells form a cluster; a tie-low cell
# pairs with the tie-high cell nearest to it when it is also the nearest
# tie-low cell to that one, since the two share no net.
if {$have_spares} {
  proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  proc mix_of {pairs} {
    set mix [dict create]
    foreach {cell count} $pairs {
      dict incr mix ${cell}_ASAP7_75t_$::spare_flavor $count
    }
    return $mix
  }
  proc sorted_mix {mix} {
    set items {}
    dict for {cell count} $mix {
      lappend items [list $cell $count]
    }
    return [lsort -index 0 $items]
  }
  set band_mix [mix_of [concat $spare_gates $spare_flops]]
  set channel_mix [mix_of [concat $spare_gates $spare_channel_gates]]
  set band_expected 0
  foreach {y columns} $spare_band_rows {
    incr band_expected [llength $columns]
  }
  set channel_expected [expr {[llength $channels] * [llength $spare_channel_fractions]}]
  set spares_expected 0
  foreach {kind count} [list $band_mix $band_expected $channel_mix $channel_expected] {
    dict for {cell number} $kind {
      incr spares_expected [expr {$number * $count}]
    }
  }

  # Tie cells of the reserve, and any other that holds spares, so that a
  # cluster whose tie cell also drives logic stays one; their pairs
  set highs {}
  set lows {}
  set reserve_ties 0
  set logic_ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_tie_master $master]} {
      continue
    }
    set reserve 1
    set holds 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        if {[dict exists $spares [[$load getInst] getName]]} {
          set holds 1
        } else {
          set reserve 0
        }
      }
    }
    incr reserve_ties $reserve
    if {$holds && !$reserve} {
      lappend logic_ties [$inst getName]
    }
    if {$reserve || $holds} {
      if {[string match TIEHI* $master]} {
        lappend highs $inst
      } else {
        lappend lows $inst
      }
    }
  }
  proc nearest {inst others} {
    lassign [centre_of $inst] x y
    set best NULL
    set best_distance {}
    foreach other $others {
      lassign [centre_of $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    return $best
  }
  set clusters {}
  set unpaired 0
  foreach low $lows {
    set high [nearest $low $highs]
    if {$high ne "NULL" && [nearest $high $lows] eq $low} {
      lappend clusters [list $low $high]
    } else {
      incr unpaired
      puts "  tie cell [$low getName] pairs with no tie-high cell"
    }
  }
  set unpaired [expr {$unpaired + [llength $highs] - [llength $clusters]}]

  # Each cluster's spares, centre, kind and mix
  set clustered [dict create]
  set band_clusters 0
  set channel_clusters 0
  set wrong_mix 0
  foreach pair $clusters {
    set members [dict create]
    foreach tie $pair {
      foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set name [[$load getInst] getName]
          if {[dict exists $spares $name]} {
            dict set members $name [$load getInst]
          }
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set mix [dict create]
    dict for {name inst} $members {
      dict incr clustered $name
      dict incr mix [[$inst getMaster] getName]
    }
    foreach inst [concat [dict values $members] $pair] {
      lassign [centre_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[dict size $members] + 2}]
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set kind band
    foreach channel $channels {
      if {[inside $channel $cx $cy]} {
        set kind channel
      }
    }
    incr ${kind}_clusters
    set expected [expr {$kind eq "band" ? $band_mix : $channel_mix}]
    if {[sorted_mix $mix] ne [sorted_mix $expected]} {
      incr wrong_mix
      puts "  $kind cluster of [[lindex $pair 0] getName] at ([um $cx], [um $cy]) holds [dict size $members] spares: [sorted_mix $mix]"
    }
  }
  set spare_flops_in_channels 0
  set loose 0
  dict for {name inst} $spares {
    if {![dict exists $clustered $name]} {
      incr loose
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lassign [centre_of $inst] x y
      foreach channel $channels {
        if {[inside $channel $x $y]} {
          incr spare_flops_in_channels
          puts "  spare flop $name in a channel"
        }
      }
    }
  }
  foreach pin [lrange $spare_open 0 4] {
    puts "  spare input $pin is open"
  }
  foreach pin [lrange $tied_loaded 0 4] {
    puts "  $pin drives a load with every input tied"
  }
  foreach name [lrange $logic_ties 0 4] {
    puts "  tie cell $name holds spares and drives logic too"
  }
  check {[dict size $spares] == $spares_expected} \
    "[dict size $spares] spares by connection against $spares_expected, with $reserve_ties reserve tie cells"
  check {[llength $spare_open] == 0} "[llength $spare_open] spare inputs open"
  check {[llength $tied_loaded] == 0} "[llength $tied_loaded] outputs of cells with every input tied drive a load"
  check {$spare_flops_in_channels == 0} "$spare_flops_in_channels spare flops in the channels"
  check {$band_clusters == $band_expected && $channel_clusters == $channel_expected && $unpaired == 0 && $loose == 0} \
    "$band_clusters band and $channel_clusters channel clusters against $band_expected and $channel_expected, $unpaired tie cells unpaired, $loose spares in no cluster"
  check {$wrong_mix == 0} "$wrong_mix clusters off their mix"
  check {[llength $logic_ties] == 0} "[llength $logic_ties] tie cells hold spares and drive logic too"
}

# Pin sides and the south order
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    check 0 "port $name has a pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  dict lappend sides $side [list $name [$box xMin] [$box yMin]]
}
set west_ok 1
foreach item [dict get $sides west] {
  if {![string match reg_* [lindex $item 0]]} {
    set west_ok 0
  }
}
set east_ok 1
foreach item [dict get $sides east] {
  if {![regexp {^(clk|rst_n|test_mode|scan_)} [lindex $item 0]]} {
    set east_ok 0
  }
}
check {[llength [dict get $sides west]] == 85 && $west_ok} "register port on the west edge"
check {[llength [dict get $sides east]] == 36 && $east_ok} "clock, reset and test pins on the east edge"
check {![dict exists $sides north]} "no pins on the north edge"
set south_order {}
foreach port {lk0 lk1 lk2 up0 up1} {
  lappend south_order ${port}_valid ${port}_ready
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend south_order "${port}_addr\[$bit\]"
  }
  set data [expr {[string match lk* $port] ? "${port}_rsp_data" : "${port}_data"}]
  if {[string match lk* $port]} {
    lappend south_order ${port}_rsp_valid
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend south_order "$data\[$bit\]"
  }
}
set south_names {}
foreach item [lsort -integer -index 1 [dict get $sides south]] {
  lappend south_names [lindex $item 0]
}
check {$south_names eq $south_order} "[llength $south_names] south pins in the pipelines' order"

# Scan chains: trace each from scan_in through the SI pins to scan_out
proc next_stage {net} {
  set loads [list $net]
  set found {}
  while {[llength $loads]} {
    set net [lindex $loads 0]
    set loads [lrange $loads 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend loads [[$inst getFirstOutput] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set clk_set {}
foreach inst [clock_domain_flops clk] {
  dict set clk_set [$inst getName] 1
}
set reg_set {}
foreach inst [clock_domain_flops reg_clk] {
  dict set reg_set [$inst getName] 1
}
set on_chain {}
set lengths {}
set sync_pattern "\[./\]([join $sync_first_stage |])\\M"
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ending {}
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set ending $next
      break
    }
    lappend flops $next
    dict set on_chain [$next getName] 1
    set net [[$next findITerm QN] getNet]
  }
  set domain [expr {$chain < $clk_chains ? $clk_set : $reg_set}]
  set in_domain 1
  foreach inst $flops {
    if {![dict exists $domain [$inst getName]]} {
      set in_domain 0
    }
  }
  set drivers 0
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  check {$drivers == 1} "scan_out\[$chain\] has $drivers driver"
  check {$ending eq "scan_out\[$chain\]"} "chain $chain runs from scan_in to $ending through [llength $flops] flops"
  check {$in_domain} "chain $chain stays on [expr {$chain < $clk_chains ? {clk} : {reg_clk}}]"
  check {[llength $flops] && ![regexp $sync_pattern [[lindex $flops end] getName]]} \
    "chain $chain ends off a synchronizer's first stage"
  if {$chain < $clk_chains} {
    lappend lengths [llength $flops]
  }
}
set lengths [lsort -integer $lengths]
check {[lindex $lengths end] - [lindex $lengths 0] <= 1} "clk chains balanced, [lindex $lengths 0] to [lindex $lengths end] flops"
set scan_flops 0
set enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$enable_net getName] 1]
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      dict set enable_nets [$output getName] 1
      lappend pending $output
    }
  }
}
set off_enable 0
set off_chain {}
set spare_scan_flops 0
dict for {name inst} $spares {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr spare_scan_flops
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || ![dict exists $enable_nets [$se getName]]} {
      incr off_enable
    }
  }
}
if {$have_spares} {
  foreach name [lrange $off_chain 0 4] {
    puts "  functional scan flop $name on no chain"
  }
  check {[dict size $on_chain] == $scan_flops && [llength $off_chain] == 0} \
    "[dict size $on_chain] of $scan_flops functional scan flops on the chains, $spare_scan_flops spare flops left out"
  check {$off_enable == 0} "$off_enable functional scan flops off the scan_en tree"
} else {
  check {[dict size $on_chain] == $scan_flops} "[dict size $on_chain] of $scan_flops scan flops on the chains"
  check {$off_enable == 0} "$off_enable scan flops off the scan_en tree"
}
check {[llength [$enable_net getITerms]] <= 64} "scan_en port drives [llength [$enable_net getITerms]] pins through a buffer tree"

# Routing layers: signals up to M7, M8 and M9 for the grid alone
check {$top_signal_layer eq "M7" && [string match *-M7 $signal_layers] && [string match *-M7 $clock_layers]} \
  "signal and clock layers end at M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in $power_only_layers} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "$high_wires signal wires on [join $power_only_layers { and }]"

if {$failures} {
  error "$failures layout checks failed"
}
puts "All layout checks passed"
