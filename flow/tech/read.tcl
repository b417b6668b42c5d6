source [file dirname [info script]]/lef.tcl
source [file dirname [info script]]/liberty.tcl
source [file dirname [info script]]/settings.tcl
