# Neighbour clocks at the mean register arrival
#
# Port budgets count from the mean clock arrival at our registers. Once
# the tree is built, each virtual clock takes the mean arrival of the real
# clock that its ports meet, as a source latency (a network latency on a
# virtual clock would be dropped).
#
# A virtual clock holds one early and one late latency for all corners. With
# several corners loaded, as in the layout flow, the slow corner would then
# see the fast corner's arrival at the inputs and the fast corner the slow
# one's at the outputs, and hold repair would pad misses that neither has
# (about 80 ps at the fir_ inputs). Such a session times these ports against
# the register nearest the mean arrival instead, which each corner reaches
# with its own latency. That reads the register's early or late edge, about
# 9 ps more pessimistic than the mean at FF. Sign-off loads one corner and
# keeps the virtual clocks.
set neighbour_links {vclk_fir clk_core vclk_ffe clk_core vclk_ring clk_ring}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set scenes {}
    foreach scene [sta::scenes] {
        # Scenes come as names or as objects, depending on the build
        if {[string match *_p_Scene $scene]} { set scene [$scene name] }
        lappend scenes $scene
    }
    if {[llength $scenes] == 1} {
        foreach {virtual real} $neighbour_links {
            set arrival [mean_clock_arrival $real]
            set_clock_latency -source $arrival [get_clocks $virtual]
        }
    } else {
        foreach entry $neighbour_ports {
            lassign $entry direction virtual ports max min
            set reference [at_mean_arrival [dict get $neighbour_links $virtual]]
            set_${direction}_delay {*}$reference -max $max $ports
            set_${direction}_delay {*}$reference -min $min $ports
        }
    }
}
