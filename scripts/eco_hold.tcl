# Hold at the fast corner around the ECO's clock changes
#
# Times sign-off's database and FF parasitics of one run with one mode's
# constraints and writes the worst hold slack, in ps, of the paths from
# ring_in, of the request into its rclk synchronizer, and of the data pins
# of every clock leaf's flip-flops with the net that feeds the leaf's
# buffer, one line each.
#
# Environment: HOLD_ODB, HOLD_SPEF, HOLD_SDC, HOLD_OUT, HOLD_MACRO_LIB; the
# functional constraints read LCE_MCLK_PERIOD themselves.

foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_OUT HOLD_MACRO_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_hold: $name is not set"
    }
}
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Read the fast corner and the layout
suppress_message STA 1212
foreach vt {RVT SLVT} {
    dict for {family date} $dates {
        set found [glob -nocomplain [file join $kit asap7sc7p5t_${family}_${vt}_FF_nldm_${date}.lib*]]
        if {[llength $found] != 1} {
            error "eco_hold: [llength $found] FF Liberty files for $family $vt"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $::env(HOLD_MACRO_LIB)
read_db $::env(HOLD_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

proc worst {pins} {
    set slack ""
    foreach pin $pins {
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

proc line {channel what slack count {parent -}} {
    puts $channel [format "%s\t%s\t%d\t%s" $what [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $count $parent]
}

set channel [open $::env(HOLD_OUT) w]
puts $channel "# FF hold, [file tail $::env(HOLD_SDC)]: item, worst slack in ps, endpoints, the leaf's parent net"

# Paths from ring_in
set paths [find_timing_paths -path_delay min -from [get_ports {ring_in ring_in[*] ring_in_valid}] \
    -group_path_count 1000 -endpoint_path_count 1]
set slack ""
foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
        set slack $value
    }
}
line $channel ring_in $slack [llength $paths]

# The request into its synchronizer's first stage
set first [get_pins -of_objects [get_cells u_regs.u_req_sync.first_stage*] -filter "direction == input"]
set paths [find_timing_paths -path_delay min -from [get_pins -of_objects [get_cells u_regs.req*] -filter "name == CLK"] \
    -to $first -group_path_count 10 -endpoint_path_count 1]
set slack ""
foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
        set slack $value
    }
}
line $channel u_regs.req $slack [llength $paths]

# Each clock leaf: the data pins of the flip-flops and latches on it
set block [ord::get_db_block]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![string match *clknet_leaf_* [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            foreach data {D SI} {
                set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$data"]
                if {[llength $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    set parent -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set parent [[[[$iterm getInst] findITerm A] getNet] getName]
        }
    }
    line $channel [$net getName] [worst $pins] [llength $pins] $parent
}
close $channel
puts "eco_hold: wrote $::env(HOLD_OUT)"
