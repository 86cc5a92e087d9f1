# Layout commands of laypnr for the functional ECO's steps, behind names of
# the flow's own. The ECO's scripts source this file through ECO_HOOKS.

# Hold repair of the ends that miss the margin alone, with the delay cells
# freed as in the flow's own hold repair
proc repair_hold_missed {margin} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $cells
}
