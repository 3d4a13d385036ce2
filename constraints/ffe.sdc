# East: residuals to the feed-forward equalizer
set ffe_outputs [get_ports {ffe_res_valid ffe_res[*]}]
set_load 10 $ffe_outputs
set_output_delay -clock vclk_ffe -max 500 $ffe_outputs
set_output_delay -clock vclk_ffe -min 0 $ffe_outputs
lappend neighbour_ports [list output vclk_ffe $ffe_outputs 500 0]
