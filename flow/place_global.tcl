# After global placement
# The spare groups are placed by the positions that global placement gave the logic, and the SRAM read flops are
# held until the spares have been placed around them.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] release_read_flops.tcl]
