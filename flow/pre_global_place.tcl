source [file join [file dirname [info script]] sram_read_registers.tcl]
hold_read_registers
source [file join [file dirname [info script]] port_registers.tcl]
hold_port_registers
