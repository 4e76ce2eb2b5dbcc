# Engine clock trunk, then the common steps

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
