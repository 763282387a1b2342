# Memory BIST mode of release 1.2 on: release 1.1's constraints, then the SRAM
# figures of the kit's cell ratios with the OCV on top

source [file join [file dirname [file dirname [info script]]] bist.sdc]
source [file join [file dirname [info script]] sram.tcl]
