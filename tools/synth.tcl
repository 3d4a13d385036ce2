# gatesyn script: lesath_nlec at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES [NUM_PRODUCTS] [DEFINES]
lassign $argv out_dir sdc_file rtl_files products defines
set top lesath_nlec
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# Libraries: SS, all three thresholds, macros last so the first gives ps and fF
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
read_lef [concat $platform/lef/asap7_tech_1x_201209.lef \
    [lmap vt {L R SL} { file join $platform/lef asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
    $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]

# Cells barred by the platform
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Flops are LVT DFFHQN only, since each of them has an SDFH twin that the
# scan swap after the floorplan puts in its place. DFFHQx4, the falling-edge
# flops, the set/reset flop and the latches have none.
lappend barred DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
lappend barred DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
set_dont_use $barred

# SLVT counts as a tenth larger than its LVT and RVT twins. At a quarter,
# late paths were met by larger cells instead, for about 35 um2 more at the
# floorplan. The requirements cap SLVT at 25% of the cells.
set_layout_estimate -figures {leak_price 0.1}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_ring_n}

# A level's defines, such as NLEC_DELAY_512 for the 512-symbol derivative
foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $top {*}[expr {$products eq "" ? {} : [list -parameter NUM_PRODUCTS=$products]}] {*}$rtl_files
link_design $top

# Instantiated clock gates stay, also those that are always open, and so
# do the revision's tie cells, which a metal revision reconnects
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# Highest effort, and area without a weight on power, which saved no power
# on the workload at this effort. The RTL's own clock gates stay the only
# ones, because a gate inferred here would have no test enable on scan_en.
set_clock_gating -off
synthesize -effort max -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_cell_counts -netlist $out_dir/$top.v -top $top \
    -macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib \
    -macro_lib $platform/lib/NLDM/fakeregfile_64x64.lib $out_dir/cells.txt

# Cell counts by kind and threshold
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 LVT 0 RVT 0 SLVT 0]
set channel [open $out_dir/cells.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
    lassign $line number area cell
    if {$cell eq "cells"} continue
    dict incr counts total $number
    switch -glob -- $cell {
        DFF* { dict incr counts flops $number }
        ICG* { dict incr counts clock_gates $number }
        BUF* - HB* { dict incr counts buffers $number }
        INV* - CKINV* { dict incr counts inverters $number }
        fakeregfile_* { dict incr counts macros $number }
    }
    switch -glob -- $cell {
        *_ASAP7_75t_L { dict incr counts LVT $number }
        *_ASAP7_75t_R { dict incr counts RVT $number }
        *_ASAP7_75t_SL { dict incr counts SLVT $number }
    }
}
close $channel

set logic [expr {[dict get $counts total] - [dict get $counts macros]}]
set channel [open $out_dir/counts.txt w]
dict for {kind number} $counts {
    set line [format "%-12s %6d" $kind $number]
    if {$kind in {LVT RVT SLVT}} {
        append line [format "  %5.1f%%" [expr {100.0 * $number / $logic}]]
    }
    puts $channel $line
    puts $line
}
close $channel

if {[dict get $counts SLVT] > 0.25 * $logic} {
    flow_warning [format "SLVT is %.1f%% of the cells, over the cap of 25%%" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
}
