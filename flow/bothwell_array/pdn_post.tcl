# After the grid: straps along the gaps between the stripes, then the ports
source [file join [file dirname [info script]] pdn_gaps.tcl]
source [file join [file dirname [info script]] pins.tcl]
