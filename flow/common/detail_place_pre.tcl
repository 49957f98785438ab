source [file join [file dirname [info script]] unit_regions.tcl]
adopt_buffers
