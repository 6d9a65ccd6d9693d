source [file join [file dirname [info script]] sram_read_registers.tcl]
hold_read_registers
