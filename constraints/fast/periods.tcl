# Clock periods of the 1.2 GHz grade

# Read both periods from the design description, in ps
set description [file join [file dirname [file dirname [file dirname [info script]]]] design_fast.json]
set channel [open $description r]
set description_text [read $channel]
close $channel
foreach {clock variable} {clk core_period reg_clk register_period} {
    if {![regexp "\"port\": \"$clock\",\\s*\"period_ns\": (\[0-9.\]+)" $description_text -> period_ns]} {
        error "$description gives no period_ns for $clock"
    }
    set $variable [expr {round($period_ns * 1000.0)}]
}
