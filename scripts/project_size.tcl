# Projected placed instance count for each synthesized converter count
# Usage: tclsh scripts/project_size.tcl CELLS_REPORT_4 CELLS_REPORT_2
# The projection adds to the synthesized cells one clock buffer for every 20
# flops, five hold buffers for each of the 80 logic-driven inputs of every
# macro (write mask pins are tied or constant), and 8% of the cells for
# repair buffers. Taps and endcaps are left out.

# The first size estimate, against which the converter count was chosen.
# The planned size was later corrected to about 37,000 placed instances from
# the layout of release 1.1.
set target 50000
set best ""
foreach report $argv converters {4 2} {
    set channel [open $report]
    set cells ""
    set flops 0
    set macros 0
    foreach line [split [read $channel] "\n"] {
        regexp {^\s*(\d+)\s+[\d.]+\s+cells$} $line -> cells
        if {[regexp {^\s*(\d+)\s+[\d.]+\s+DFFHQN} $line -> count]} { incr flops $count }
        if {[regexp {^\s*(\d+)\s+[\d.]+\s+fakeregfile} $line -> count]} { incr macros $count }
    }
    close $channel
    if {$cells eq ""} { error "no cell total in $report" }
    set clock [expr {int(ceil($flops / 20.0))}]
    set hold [expr {$macros * 80 * 5}]
    set repair [expr {int(round(0.08 * $cells))}]
    set placed [expr {$cells + $clock + $hold + $repair}]
    puts [format "CONVERTERS=%d: %d cells (%d flops), + %d clock, + %d hold, + %d repair = %d projected" \
        $converters $cells $flops $clock $hold $repair $placed]
    set distance [expr {abs($placed - $target)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $converters $distance] }
}
puts "nearest to $target: CONVERTERS=[lindex $best 0]"
