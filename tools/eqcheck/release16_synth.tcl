# gatesyn script: netlist of rtl/ for the proof against release 1.6
# gatesyn tools/eqcheck/release16_synth.tcl OUT_DIR LIBERTY_FILES RTL_FILES
lassign $argv out_dir liberty_files rtl_files
set top lesath_nlec

set_thread_count 4
foreach liberty_file $liberty_files {
    read_liberty $liberty_file
}

# Registers one for one with the RTL, in its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_ring_n}

read_rtl -top $top {*}$rtl_files
link_design $top

# The RTL's clock gates stay, also those that are always open, and so do
# the revision's tie cells
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

# No clock is given, so the build is for area. Low effort and no rewrite
# that is hard to prove keep the netlist close to the reference.
synthesize -effort low -provable -stages $out_dir/stages
write_netlist $out_dir/$top.v
