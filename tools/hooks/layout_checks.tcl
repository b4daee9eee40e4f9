# laypnr, checks of a finished layout by its own commands, sourced by the spare stage's last part
# check_wiring counts opens, dead ends, rings and joints by metal alone; detailed_route -check_only counts and
# reports the rule violations in the whole layout and routes nothing. Either finding stops the stage.

set faults [check_wiring]
if {$faults != 0} {
    error "layout checks: $faults wiring faults"
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -check_only -output_drc $::env(FLOW_BUILD)/layout_checks_drc.rpt
set_thread_count $::env(FLOW_THREADS)
if {[file size $::env(FLOW_BUILD)/layout_checks_drc.rpt] > 0} {
    error "layout checks: rules broken, see $::env(FLOW_BUILD)/layout_checks_drc.rpt"
}
puts "layout checks: no wiring fault, no rule broken"
