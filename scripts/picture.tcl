# Layout picture

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach threshold {R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${threshold}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_128x64.lef]
read_def $::env(PICTURE_DEF)

# Keep the bump landings and drop the rest of the grid from the view
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] != "M9" || [$box getDX] < 10000} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
# Draw cells alone, without the signal wires and filler cells of a routed layout
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
# Mark the spare cells' clusters, when the layout has spares: each cluster's
# cells are highlighted, with a rectangle round them
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9][0-9])_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster [$inst getBBox]
    }
}
if {[dict size $clusters] > 0} {
    # An obstruction on M9 round each cluster, 1.5 um out, is drawn as a box
    set dbu [$block getDbUnitsPerMicron]
    set out [expr {round(1.5 * $dbu)}]
    dict for {cluster boxes} $clusters {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $out}] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $out}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $out}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $out}]
    }
    puts "picture: [dict size $clusters] spare clusters marked"
}
save_image -width 900 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
