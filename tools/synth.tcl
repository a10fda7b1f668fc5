# Synthesis of the lane

# Read settings (key=value) and source files
set settings [dict create \
    out build/synth \
    top lce \
    threads 4 \
    depth {} \
    aim 0.92 \
    sdc constraints/lce_func.sdc \
    macro_lib build/macro/fakeregfile_128x64.lib]
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        if {![dict exists $settings $key]} {
            error "unknown setting $key"
        }
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    error "no source files given"
}
set out [dict get $settings out]
file mkdir $out
puts "synth: [llength $sources] sources, output in $out"

# Read the slow corner, RVT first so that flip-flops and buffers default to it
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT SLVT} {
    read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Read the macro view without power, last because its units differ
read_liberty [dict get $settings macro_lib]

# Bar cells that layout can't take
# Every flip-flop is later swapped for SDFH, so only rising-edge DFFHQN without
# asynchronous pins may stay; latches and scan cells come from layout alone;
# an SLVT flip-flop leaves no hold margin at the fast corner; weak cells
# follow the platform's list
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQ*
    DFFASRHQN*
    DHLx*
    DLLx*
    SDF*
    DFF*_ASAP7_75t_SL
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so that cells count by unit
set_keep_hierarchy -all -in_place

# Read the design
set_thread_count [dict get $settings threads]
set top [dict get $settings top]
set depth [dict get $settings depth]
if {$depth ne ""} {
    read_rtl -top $top -parameter DEPTH=$depth $sources
} else {
    read_rtl -top $top $sources
}

# Aim short of the period
# About 100 ps is kept for what placement, the clock tree and repair lose;
# at this aim the build grew by under 1% of cells. A unit built alone for a
# test case has no constraints, so it is built for area.
if {[dict get $settings sdc] ne ""} {
    read_sdc -read_dir /opt/signoff [dict get $settings sdc]
    set_layout_estimate -figures [list aim [dict get $settings aim]]
}

# Build
synthesize -stages [file join $out stages]

# Write the netlist and reports
write_netlist -flat -paths [file join $out $top.v]
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells_by_module.txt]
report_checks -path_count 4 > [file join $out paths.txt]
report_estimate > [file join $out estimate.txt]
write_register_record -flat [file join $out registers.tsv]

# Count cells by unit, the top level's own under lce
set kinds {cells registers buffers slvt area}
array set count {}
foreach cell [get_cells *] {
    set parts [split [get_full_name $cell] /]
    set unit lce
    if {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    }
    if {![info exists count($unit,cells)]} {
        foreach kind $kinds {
            set count($unit,$kind) 0
        }
    }
    set master [get_property $cell ref_name]
    incr count($unit,cells)
    incr count($unit,registers) [string match DFF* $master]
    incr count($unit,buffers) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    incr count($unit,slvt) [string match *_ASAP7_75t_SL $master]
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}

# Write the table of units
set units [lsort [lmap key [array names count *,cells] { lindex [split $key ,] 0 }]]
foreach kind $kinds {
    set count(total,$kind) 0
}
set layout "%-16s %8s %10s %18s %8s %10s"
set table [list [format $layout unit cells registers buffers/inverters SLVT "area um2"]]
foreach unit [concat $units total] {
    if {$unit ne "total"} {
        foreach kind $kinds {
            set count(total,$kind) [expr {$count(total,$kind) + $count($unit,$kind)}]
        }
    }
    lappend table [format $layout $unit $count($unit,cells) $count($unit,registers) $count($unit,buffers) $count($unit,slvt) [format %.1f $count($unit,area)]]
}
lappend table [format "SLVT share %.1f%% of cells" [expr {100.0 * $count(total,slvt) / $count(total,cells)}]]
set channel [open [file join $out cells_by_unit.txt] w]
puts $channel [join $table "\n"]
close $channel
puts [join $table "\n"]
puts "synth: wrote [file join $out $top.v]"
