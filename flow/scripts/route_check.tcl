# After global routing and its repair
source [file join [file dirname [info script]] dead_cells.tcl]
check_dead_cells "global routing"
