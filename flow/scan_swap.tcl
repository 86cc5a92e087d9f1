# Swap every flop for its scan twin: DFFHQNxN becomes SDFHxN of the same Vt.
# Both store the same value at QN, SE goes to scan_en and SI stays open until
# the chains are stitched after placement.

source [file dirname [info script]]/setup.tcl
load_stage 2_2_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: the scan_en port drives no net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^SDFH} $name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $name -> drive vt]} {
        if {[$master isSequential]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }

    # The new flop takes the old one's name, so registers keep their names.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename ${inst_name}_unscanned
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# Anything sequential that is neither a flop with a twin nor a clock gate or
# macro would break full scan.
set unexpected [lsearch -all -inline -not -regexp $kept {\((ICG|fakeregfile)}]
if {[llength $unexpected]} {
    puts [join $unexpected "\n"]
    error "scan swap: [llength $unexpected] sequential cells have no scan twin"
}
puts "scan swap: $swapped flops swapped for scan flops"

global_connect
check_supplies floorplan
save_stage 2_3_scan
