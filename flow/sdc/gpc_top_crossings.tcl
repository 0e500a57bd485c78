# Resets and the ring crossing, the same in every mode of the top

# Reset ports
# Both resets are asserted asynchronously and feed the first stage of a reset
# synchroniser in each clock, which takes any arrival. The one-core-period
# bound keeps those wires short, and no hold check applies.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# rst_n also gates axi_arvalid. One period of this mode's clk, less the AXI4
# output budget, has the fabric see the port low at every clk edge a period
# or more after rst_n falls. In the functional modes that is the 943 ps
# above; in shift, whose clk period is 10 ns and whose output budget is 4 ns,
# a 943 ps bound would leave the path a negative requirement.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] \
  -from [get_ports rst_n] -to [get_ports axi_arvalid]

# Ring crossing
# Register requests and responses cross by a toggle through three-flop
# synchronisers, with the payload held until the far side has taken it, and
# each reset reaches the other clock through a synchroniser. Every path
# between the clocks is bounded to one core period, well inside the two
# destination cycles that the toggle needs, so the payload always settles
# first. Hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
