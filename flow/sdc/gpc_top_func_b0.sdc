# Top level, functional mode of revision b0

source [file join [file dirname [info script]] common.tcl]

# Core clock
clock_at_port clk 943

# Ring clock, asynchronous to clk
clock_at_port ring_clk 5000

# Scan enable held off, so the scan flops are timed through their D inputs.
# Shift is timed in its own mode.
if {!$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Check channels
port_budget clk 50 chk*

# Invalidation
port_budget clk 40 inv_*

# AXI4 read port
port_budget clk 55 axi_*

# Register ring
port_budget ring_clk 35 {ring_in_* ring_out_*}

# Scan. Chains 0 to 10 run on clk, chain 11 on ring_clk.
port_budget clk 40 {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
port_budget clk 40 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
port_budget ring_clk 40 {scan_in[11] scan_out[11]}

source [file join [file dirname [info script]] gpc_top_crossings.tcl]
