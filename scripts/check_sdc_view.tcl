# Constraint view against sign-off timing

# The timer's command line takes no script arguments, so the inputs come
# from the environment, one mode and corner a session
set failures 0

proc fail {message} {
    global failures
    puts "check_sdc_view: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_sdc_view: ok   $message"
}

proc finish {what} {
    global failures
    if {$failures > 0} {
        puts "check_sdc_view: $what has $failures failures"
        exit 1
    }
    puts "check_sdc_view: $what passed"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] == ""} {
        fail "$name is not set"
        finish "the constraint view"
    }
    return [string trim $::env($name)]
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
        finish "the constraint view"
    }
}

# Run the text test first, so that a view that sources a file is never read
set view [setting SDC_VIEW]
set root [file dirname [file dirname [file normalize [info script]]]]
set tested [catch {exec tclsh [file join $root scripts check_views.tcl] sdc $view} text_report]
puts [regsub {\nchild process exited abnormally$} $text_report {}]
if {$tested} {
    fail "$view fails the text test, so it is not read"
    finish [file tail $view]
}

# Time each view only at the mode and corner that its first line names
set mode [setting SDC_MODE]
set corner [setting SDC_CORNER]
set channel [open $view r]
gets $channel header
close $channel
set mode_names {func Functional shift "Scan shift"}
if {![regexp {^# (.+) mode at (\w+),} $header -> header_mode header_corner]} {
    fail "$view names no mode and corner on its first line"
    finish [file tail $view]
}
if {![dict exists $mode_names $mode] || [dict get $mode_names $mode] != $header_mode || $corner != $header_corner} {
    fail "$view is for the [string tolower $header_mode] mode at $header_corner,\
        and the check was asked for $mode at $corner"
    finish [file tail $view]
}
pass "$view is for $mode at $corner"

set libraries [setting SDC_LIBS]
set netlist [setting SDC_NETLIST]
set parasitics [setting SDC_SPEF]
set layout [setting SDC_DEF]
set report [setting SDC_REPORT]
need_file $report "sign-off report"
need_file $parasitics "parasitics"
need_file $layout "final DEF"

# Take sign-off's worst slack for this mode and corner
set channel [open $report r]
set json [read $channel]
close $channel
set figures [dict create]
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![regexp [format {"%s"\s*:\s*([-+0-9.eE]+)} $key] $json -> value] || ![string is double -strict $value]} {
        fail "$report has no figure $key"
        continue
    }
    dict set figures $side $value
}
if {[dict size $figures] != 2} {
    finish [file tail $view]
}

# Hold the sign-off run to this layout, by the hash of the final DEF that
# its report lists among its inputs
# The report names its inputs from the project root, and build/ may be a
# link, so the path is taken apart without resolving links
set layout_path [file join [pwd] $layout]
if {![string match "$root/*" $layout_path]} {
    fail "$layout lies outside the project, so the report can't list it"
    finish [file tail $view]
}
set layout_key [string range $layout_path [string length $root/] end]
if {![regexp {"inputs"\s*:\s*\{([^\{\}]*)\}} $json -> inputs]} {
    fail "$report has no inputs"
    finish [file tail $view]
}
set hashes [dict create]
foreach {all path hash} [regexp -all -inline {"([^"]+)"\s*:\s*"([^"]*)"} $inputs] {
    dict set hashes $path $hash
}
if {![dict exists $hashes $layout_key]} {
    fail "$report lists no hash of $layout_key among its [dict size $hashes] inputs"
    finish [file tail $view]
}
if {[catch {exec sha256sum $layout_path} hashed] || ![regexp {^([0-9a-f]{64})\s} $hashed -> layout_hash]} {
    fail "no hash of $layout: $hashed"
    finish [file tail $view]
}
set report_hash [dict get $hashes $layout_key]
if {$layout_hash != $report_hash} {
    fail "$layout has sha256 $layout_hash, the report lists $report_hash, so its figures are for another layout"
    finish [file tail $view]
}
pass "$report lists $layout_key with its sha256 $layout_hash"

# Read the corner's libraries, the netlist and its parasitics
suppress_msg 1212
need_file $netlist "netlist"
foreach library $libraries {
    need_file $library "cell library"
    read_liberty $library
}
read_verilog $netlist
link_design lce
read_spef $parasitics
puts "check_sdc_view: [llength $libraries] libraries of $corner, $netlist, $parasitics"

# Read the view, and refuse any warning or error, an unmatched object or an
# unknown command among them
sta::redirect_string_begin
set broken [catch {read_sdc $view} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$broken} {
    fail "the timer stops in $view: $message"
    finish [file tail $view]
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach warning $warnings {
    fail "the timer reports '$warning'"
}
if {[llength $warnings] == 0} {
    pass "$view read without a warning"
}

# Time the routed layout as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns

# Compare the worst slack with sign-off, to within 1 ps
foreach side {setup hold} flag {-max -min} {
    set slack [worst_slack $flag]
    set figure [dict get $figures $side]
    set apart [expr {abs($slack - $figure) * 1000.0}]
    set line [format "%s %s %s slack %.6f ns, sign-off %.6f ns, %.3f ps apart" $mode $corner $side $slack $figure $apart]
    if {$apart > 1.0} {
        fail $line
    } else {
        pass $line
    }
}
finish "[file tail $view] at $corner"
