# Block clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]

# Neighbour clocks
create_clock -name vclk_fir -period $core_period
create_clock -name vclk_ffe -period $core_period
create_clock -name vclk_ring -period $ring_period

# Ports timed against the neighbour clocks, as {direction clock ports max
# min}, filled in by the edge pieces for neighbours.sdc
set neighbour_ports {}

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks {clk_core vclk_fir vclk_ffe}]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks {clk_ring vclk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring vclk_fir vclk_ffe vclk_ring}]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_ring}]
}
