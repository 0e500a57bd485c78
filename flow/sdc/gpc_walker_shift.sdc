# Walker, scan shift

source [file join [file dirname [info script]] common.tcl]

# Shift clock
clock_at_port clk 10000

# Scan enable held on. The ICG test pins then hold every gate open.
set_case_analysis 1 [get_ports scan_en]

# SRAMs
# Only typical views exist for the SRAMs, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Functional ports
port_budget clk 40 {axi_* walk_req_* fill_* inv_cmd_* inv_done cfg_* rst_n}

# Scan
port_budget clk 40 {scan_en scan_in* scan_out*}
