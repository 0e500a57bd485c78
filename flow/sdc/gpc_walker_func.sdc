# Walker, functional mode

source [file join [file dirname [info script]] common.tcl]

# Core clock
clock_at_port clk 943

# Scan enable held off, so the scan flops are timed through their D inputs.
# Shift is timed in its own mode.
if {!$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# SRAMs
# Only typical views exist for the SRAMs, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# AXI4 read port, south edge. Its flops sit at the pins, because in the next
# stepping the corridor run to the moved bus takes most of what the 55%
# budget leaves.
port_budget clk 88 axi_*

# Line requests, fills, invalidation and configuration, north edge. The
# walker keeps 30% of the period inside.
port_budget clk 70 {walk_req_* fill_* inv_cmd_* inv_done cfg_*}

# Reset from the top's pipeline, synchronous here
port_budget clk 70 rst_n

# Scan
port_budget clk 70 {scan_en scan_in* scan_out*}
