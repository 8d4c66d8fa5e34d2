# clk and pclk
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer, or in data that a synchronized toggle or Gray pointer
# qualifies, so it is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The layout flow sets flow_crossing_hold and keeps the hold checks, because shift
# runs the two clocks in phase and times every crossing for hold, while the flow
# repairs with the functional constraints alone. Both clocks have an edge at 0, so
# the flow checks each crossing against the same edge as shift does.
if {![info exists flow_crossing_hold]} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# resets
# rst_n and presetn are asynchronous and reach only the first flop of their
# synchronizers. Each gets a zero delay on its own clock, so that the timer
# has a start, and is then bounded to one clk period with no hold check.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
