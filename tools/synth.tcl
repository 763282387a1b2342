# Synthesis of haiphong_mpt

lassign $argv netlist sdc
set rtl_files [lrange $argv 2 end]
set build_dir [file dirname $netlist]
set platform_dir [file join $env(FLOW_HOME) platforms asap7]

# Read the libraries in the order given, the SRAM's last since the first sets the units
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the wires and cell sizes of the kit
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef fakeram_256x128.lef]

# Bar the small cells that layout bars, and flops and latches without a rising-edge scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DC*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Use four threads unless SYNTH_THREADS says otherwise
if {[info exists env(SYNTH_THREADS)]} {
    set_thread_count $env(SYNTH_THREADS)
} else {
    set_thread_count 4
}

# Read the design with the configuration's defines, and its functional constraints,
# which may source files beside them and read the project's design description
set defines {}
foreach define $env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top haiphong_mpt {*}$defines {*}$rtl_files
set sdc_dirs {}
foreach dir [concat /opt/signoff [file dirname [file normalize $sdc]] [pwd]] {
    lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $sdc

# Synthesize
synthesize -stages [file join $build_dir stages]
report_results
report_cell_usage > [file join $build_dir cell_usage.txt]
report_checks -path_count 50 > [file join $build_dir worst_paths.txt]

# Count the cells by kind and the standard cells by threshold
set kinds [dict create sequential 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0 macro 0]
set mix [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        DFF* - SDF* - DHL* - DLL* { dict incr kinds sequential }
        ICG* { dict incr kinds clock_gate }
        BUF* - HB* { dict incr kinds buffer }
        INV* { dict incr kinds inverter }
        TIE* { dict incr kinds tie }
        *_ASAP7_75t_* { dict incr kinds logic }
        default { dict incr kinds macro }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr mix SLVT }
        *_ASAP7_75t_L { dict incr mix LVT }
        *_ASAP7_75t_R { dict incr mix RVT }
    }
}
set standard_cells 0
dict for {vt count} $mix {
    incr standard_cells $count
}
set slvt_share [expr {double([dict get $mix SLVT]) / $standard_cells}]
set report [open [file join $build_dir cell_mix.txt] w]
dict for {kind count} $kinds {
    puts $report [format "%-11s %7d" $kind $count]
}
dict for {vt count} $mix {
    puts $report [format "%-11s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $standard_cells}]]
}
close $report
puts [format "SLVT share: %d of %d standard cells, %.2f%%" [dict get $mix SLVT] $standard_cells [expr {100 * $slvt_share}]]

# Fail above the SLVT bound, 32% unless SLVT_SHARE_MAX says otherwise
set slvt_share_max 0.32
if {[info exists env(SLVT_SHARE_MAX)]} {
    set slvt_share_max $env(SLVT_SHARE_MAX)
}
if {$slvt_share > $slvt_share_max} {
    puts "SLVT share above $slvt_share_max: no netlist written"
    exit 1
}

write_netlist $netlist
