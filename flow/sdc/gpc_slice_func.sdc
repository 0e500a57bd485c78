# Check slice, functional mode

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Check channel, south edge. The slice keeps 30% of the period inside, the
# top's wire and the far side the rest.
port_budget clk 70 {chk_req_* chk_vrd_*}

# Miss requests, broadcast and invalidation, north edge
port_budget clk 70 {miss_* bcast_* inv_done cfg_enable}

# Reset from the copy of the top's last reset stage kept for this slice,
# synchronous here. The top's side is a flop and its wire, so the slice's
# fanout to every register takes 70% of the period.
port_budget clk 30 rst_n

# Scan
port_budget clk 70 {scan_en scan_in* scan_out*}
