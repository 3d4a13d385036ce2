# North: configuration ring
set ring_inputs [get_ports {ring_in_frame ring_in_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_input_delay -clock vclk_ring -max 3200 $ring_inputs
set_input_delay -clock vclk_ring -min 0 $ring_inputs
lappend neighbour_ports [list input vclk_ring $ring_inputs 3200 0]

set ring_outputs [get_ports {ring_out_frame ring_out_data[*]}]
set_load 5 $ring_outputs
set_output_delay -clock vclk_ring -max 3200 $ring_outputs
set_output_delay -clock vclk_ring -min 0 $ring_outputs
lappend neighbour_ports [list output vclk_ring $ring_outputs 3200 0]
