# Compact derivative after its functional ECO

# The ECO keeps the derivative's outline
source [file join [file dirname [info script]] haiphong_mpt_compact.tcl]
