# Crossings between clk_core and clk_ring
#
# The two clocks are asynchronous. Every path between them either enters
# the first stage of a two-flop synchronizer (mailbox request, acknowledge,
# core ready) or carries a payload or result that is held while its
# synchronized qualifier settles. We bound each path to one functional core
# period in both modes, so a synchronizer keeps nearly a whole cycle to
# resolve and a held bus settles well before the qualifier that reads it
# has passed two flops.
set crossing_limit $::lesath_core_period

# Ring to core: request synchronizer and mailbox payload, one core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: asynchronous clocks have no hold relation to check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring: acknowledge and ready synchronizers and the held result, one core period
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: asynchronous clocks have no hold relation to check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
