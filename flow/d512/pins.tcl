# lesath_nlec_d512 pin placement: the 2:1 block's names, layers, edges and
# order on the derivative's die

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]

proc bus { name first last } {
  set bits {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of a group go evenly from one end of their stretch of the edge to the
# other, in the order given, each onto the nearest free track.
proc pin_row { side pins from to } {
  upvar die_width die_width die_height die_height
  set step [expr { ($to - $from) / double([llength $pins]) }]
  set along [expr { $from + $step / 2.0 }]
  foreach pin $pins {
    switch $side {
      west { set layer M4; set location [list 0 $along] }
      east { set layer M4; set location [list $die_width $along] }
      south { set layer M5; set location [list $along 0] }
      north { set layer M5; set location [list $along $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set along [expr { $along + $step }]
  }
}

# West: transmit symbols beside the delay line, samples above and below it
set delay_macro [$block findInst u_delay.u_ram.u_macro]
if { $delay_macro eq "NULL" } {
  utl::error FLW 912 "No delay line macro u_delay.u_ram.u_macro."
}
set delay_box [$delay_macro getBBox]
set delay_y0 [expr { [$delay_box yMin] / double($dbu) }]
set delay_y1 [expr { [$delay_box yMax] / double($dbu) }]

pin_row west [concat {fir_tx_valid} [bus fir_tx_sym 0 15]] $delay_y1 $delay_y0

# Lanes 0 and 1 above the delay line, lanes 2 and 3 below, lane 0 at the top
pin_row west [concat [bus fir_rx_sample 0 31] {fir_rx_valid}] [expr { $die_height - 2.0 }] \
  [expr { $delay_y1 + 1.0 }]
pin_row west [bus fir_rx_sample 32 63] [expr { $delay_y0 - 1.0 }] 2.0

# East: residuals in lane order, lane 0 at the top, valid at mid-height
set quarter [expr { $die_height / 4.0 }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set bits [bus ffe_res [expr { 16 * $lane }] [expr { 16 * $lane + 15 }]]
  pin_row east $bits [expr { (4 - $lane) * $quarter - 1.0 }] [expr { (3 - $lane) * $quarter + 1.0 }]
}
set middle [expr { $die_height / 2.0 }]
pin_row east {ffe_res_valid} [expr { $middle + 0.5 }] [expr { $middle - 0.5 }]

# North: the ring at mid-width
set ring [concat {ring_in_frame} [bus ring_in_data 0 7] [lreverse [bus ring_out_data 0 7]] \
  {ring_out_frame}]
set center [expr { $die_width / 2.0 }]
pin_row north $ring [expr { $center - 6.0 }] [expr { $center + 6.0 }]

# South: clocks and resets in the middle, core chains to either side in chain
# order, the ring chain beside its clock
set south {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_en rst_core_n clk_core clk_ring rst_ring_n scan_in\[8\] scan_out\[8\]
for { set chain 4 } { $chain < 8 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_row south $south [expr { $center - 8.0 }] [expr { $center + 8.0 }]

# Lane order as the specification draws it
proc pin_y { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
if { [pin_y $block {fir_rx_sample[0]}] <= [pin_y $block {fir_rx_sample[63]}] ||
     [pin_y $block {ffe_res[0]}] <= [pin_y $block {ffe_res[63]}] } {
  utl::error FLW 911 "Lane 0 pins are not at the top of the west and east edges."
}
