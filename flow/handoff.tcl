# Views of the routed block for the chip's top

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)

# Cell name in a written view
# The writers name the cell after the block, which keeps the RTL's top
# module name. Each pattern must match exactly one line of the view, with @
# standing for the block's name, and the view is rewritten only when the
# hand-off's cell name differs from it.
proc rename_cell {path patterns} {
    set top [[ord::get_db_block] getName]
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    foreach pattern $patterns {
        set expression [string map [list @ $top] $pattern]
        set count [regsub -all -line -- $expression $text "\\1$::cell\\2" text]
        if {$count != 1} {
            utl::error FLW 954 "$path has $count lines matching $expression, not one."
        }
    }
    if {$::cell ne $top} {
        set channel [open $path wb]
        puts -nonewline $channel $text
        close $channel
        utl::info FLW 955 "Cell $top renamed $::cell in $path."
    }
}

if {$corner eq ""} {

    # Abstract
    read_db $::env(HANDOFF_DATABASE)
    write_abstract_lef -bloat_occupied_layers $out_dir/$cell.lef
    rename_cell $out_dir/$cell.lef {{^(MACRO )@()$} {^([ \t]*FOREIGN )@( )} {^(END )@()$}}

    # Netlist without fill, tap and decap cells
    set physical_only {}
    foreach instance [[ord::get_db_block] getInsts] {
        set type [[$instance getMaster] getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical_only [[$instance getMaster] getName]
        }
    }
    set physical_only [lsort -unique $physical_only]
    puts "Left out of the netlist: $physical_only"
    write_verilog -remove_cells $physical_only $out_dir/$cell.v
    rename_cell $out_dir/$cell.v {{^(module )@( )}}

} else {

    # Libraries of one corner
    # A session holds exactly one corner. With several loaded, the fast
    # corner's model took the slow clock-to-output, which hides hold misses
    # at the top, and the virtual clocks would not take this corner's
    # register arrival.
    set corner_libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
    foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_db $::env(HANDOFF_DATABASE)

    # Parasitics
    # The kit's extraction rules hold a single model, so every corner gets
    # the same resistance and capacitance. They are read before the
    # constraints, which measure the clock arrival at the registers.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
    read_spef $::env(HANDOFF_SPEF)
    # Renamed only once read, so that the reader sees the block's own name.
    rename_cell $::env(HANDOFF_SPEF) {{^(\*DESIGN ")@(")$}}

    # Constraints of the mode, with the tree built
    # The constraints then propagate the clocks and give the virtual clocks
    # this corner's mean register arrival. The SDC comes without
    # set_driving_cell, because the model would count the clock port's
    # driver into every arc.
    if {[llength [sta::scenes]] != 1} {
        utl::error FLW 950 "The session holds [llength [sta::scenes]] corners."
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} {
            continue
        }
        if {![$clock is_propagated]} {
            utl::error FLW 951 "Clock [get_name $clock] is not propagated."
        }
        set arrival [mean_clock_arrival [get_name $clock]]
        if {$arrival <= 0} {
            utl::error FLW 952 "No clock tree seen on [get_name $clock]."
        }
        utl::info FLW 953 [format "Mean arrival of %s at its registers: %.1f ps." [get_name $clock] $arrival]
    }
    set library $::env(HANDOFF_LIBRARY)
    write_sdc [file join $::env(HANDOFF_WORK) $library.sdc]

    # Timing model
    write_timing_model -library_name $library -cell_name $cell $out_dir/$library.lib
}
