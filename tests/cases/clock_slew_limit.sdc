# Clock-path slew limit for a run of the clock slew check while no mode sets
# one. Before the clock tree is built every clock pin is far over it.
set_max_transition -clock_path 60 [all_clocks]
