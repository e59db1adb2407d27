set flow_dir [file dirname [info script]]

# CLOCK ROOTS
source [file join $flow_dir clock_roots.tcl]

# SRAM PIN REGISTERS
source [file join $flow_dir sram_registers.tcl]

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# PORT BUFFERS
source [file join $flow_dir port_buffers.tcl]

# SRAM PIN DRIVERS
source [file join $flow_dir macro_drivers.tcl]
