# Threshold voltage mix of the standard cells in a layout

source [file dirname [info script]]/layout_check.tcl
set check vt-mix
set def [need_env $check LAYOUT_DEF]
set limit [need_env $check SLVT_LIMIT_PCT]
set block [read_layout $check $def]

# Cells by Vt, from the kit's name suffix
set count [dict create SLVT 0 LVT 0 RVT 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set name [$master getName]
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr count SLVT }
        {_ASAP7_75t_L$}  { dict incr count LVT }
        {_ASAP7_75t_R$}  { dict incr count RVT }
        default { fail $check "[$inst getName] is a $name, which has no Vt suffix of the kit" }
    }
    incr total
}
if {$total == 0} { fail $check "no standard cell found" }

puts "layout  $def"
puts "Vt      cells   share"
dict for {vt cells} $count {
    puts [format "%-6s %7d  %5.2f %%" $vt $cells [expr {100.0 * $cells / $total}]]
}
puts [format "total  %7d  (fill, decap and tap cells left out)" $total]

set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$share > $limit} { fail $check [format "SLVT is %.2f %% of the cells, over %s %%" $share $limit] }
puts [format "PASS %s: SLVT is %.2f %% of %d cells (limit %s %%)" $check $share $total $limit]
