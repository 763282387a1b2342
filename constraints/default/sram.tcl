# SRAM timing of release 1.2 on
#
# The SRAM has a typical view only. Its clock-to-output and setup check are
# derated late by the kit's SS-to-TT cell ratio, and its clock-to-output
# early by the FF-to-TT ratio, each with the 5% OCV of every other cell on
# top (timing constraints, section "SRAM timing of release 1.2"). The hold
# check stays typical, since no early check derate is set. These commands
# replace the 10% derate that the shared clocks file sets on the SRAM.

source [file join [file dirname [info script]] sram_derates.tcl]
set sram_ocv_late 1.05
set sram_ocv_early 0.95
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay [expr {$sram_early_derate * $sram_ocv_early}] $sram_cells
set_timing_derate -late -cell_delay [expr {$sram_late_derate * $sram_ocv_late}] $sram_cells
set_timing_derate -late -cell_check [expr {$sram_late_derate * $sram_ocv_late}] $sram_cells
