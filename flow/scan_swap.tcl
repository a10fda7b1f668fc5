# Scan flop swap

# Each flop takes its scan twin of the same drive and threshold; the twins
# have the same D, CLK and QN pins, and SE and SI stay open until the chains
# are stitched. The master can't be swapped in place because the pin counts
# differ, so the flop is rebuilt under its own name
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base suffix]} {
        continue
    }
    if {![dict exists $twins $base]} {
        lappend missing "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster "[dict get $twins $base]$suffix"]
    if {$twin == "NULL"} {
        lappend missing "[$inst getName] ($name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net != "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Stop on a flop without a scan twin
if {[llength $missing] > 0} {
    utl::error FLW 721 "[llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
}
puts "scan_swap: $swapped flops now scan flops"
