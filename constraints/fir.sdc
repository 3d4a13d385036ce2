# West: transmit symbols and cancelled samples from the abutted FIR
set fir_inputs [get_ports {fir_tx_valid fir_tx_sym[*] fir_rx_valid fir_rx_sample[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fir_inputs
set_input_delay -clock vclk_fir -max 350 $fir_inputs
set_input_delay -clock vclk_fir -min 0 $fir_inputs
lappend neighbour_ports [list input vclk_fir $fir_inputs 350 0]
