# Timing repair settings of laypnr, sourced by the layout hooks through
# LESATH_TOOL_TCL before they repair
#
# laypnr's hold repair keeps some slack in hand at ends that already meet
# the hold margin: in the routed ECO of run r07 it added 517 buffers for 38
# endpoints under the margin, most of them at scan inputs that met it.
# -hold_missed_only stops that, so each hold buffer serves an end that
# misses the margin at some corner.
if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper -hold_missed_only {*}$args
    }
}
