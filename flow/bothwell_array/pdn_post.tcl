# After the grid: the ports
source [file join [file dirname [info script]] pins.tcl]
