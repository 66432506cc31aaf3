# After pdngen: the M8 straps (flow/pdn_m8.tcl), then the bumps' pins on the M9 straps (flow/bumps.tcl)
source [file join [file dirname [info script]] pdn_m8.tcl]
source [file join [file dirname [info script]] bumps.tcl]
