# Exceptions between clk and ring_clk and on the asynchronous resets, both modes

# Clock crossings
# clk and ring_clk are asynchronous and meet only in two-flop synchronizers and in
# data that a four-phase handshake holds still; one clk period bounds each such
# path's settling and the skew between the bits of one transfer.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound in the other direction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation; the synchronizers take care of it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n asserts asynchronously and is released through its synchronizer. Its
# port budget counts from the registers' mean clock arrival (3.35 ns at slow
# after the tree), which -ignore_clock_latency leaves out of the bound, so the
# bound is two periods: one for that arrival and one for the reset net itself.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise to one ring_clk period, its synchronized copy in the clk domain included.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports ring_rst_n]
