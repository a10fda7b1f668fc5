#!/usr/bin/env tclsh
# Equivalence job for the lane

# Read arguments
lassign $argv work reference netlist stages
if {$netlist eq ""} {
    error "usage: job.tcl WORK REFERENCE NETLIST \[STAGES\]"
}

# Copy inputs one folder below the real working folder
# eqcheck refuses inputs in its working folder and paths through a link
file mkdir $work
set work [file dirname [file normalize [file join $work in]]]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
puts "eqcheck job: $netlist against $reference in $work"

# Copy the reference and its black boxes
file copy $reference [file join $inputs ref.v]
file copy $reference.boxes [file join $inputs ref.v.boxes]

# Copy the netlist with the scan outputs made inner wires
# Chains are stitched after placement, so scan_out differs from the RTL,
# where it is tied low; it is compared in neither design
set channel [open $netlist r]
set text [read $channel]
close $channel
set count 0
incr count [regsub -all {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]
incr count [regsub {(\mmodule\s+lce\s*\([^;]*?)\mscan_out\s*,\s*} $text {\1} text]
incr count [regsub {(\mmodule\s+lce\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text]
if {$count < 2} {
    error "scan_out not found as an output of lce in $netlist"
}
set channel [open [file join $inputs lce.v] w]
puts -nonewline $channel $text
close $channel

# Copy the stages of synthesis as hints
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages [file join $inputs stages]
    set hints [list in/stages]
}

# Drop cells without function that layout adds
set ignored {}
foreach pattern {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} {
    if {[regexp [string map {* \\w*} $pattern] $text]} {
        lappend ignored '$pattern'
    }
}

# List the libraries of the slow corner and the macro
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt {RVT SLVT} {
    lappend libraries [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    lappend libraries [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    lappend libraries [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
lappend libraries [file normalize build/macro/fakeregfile_128x64.lib]
set quoted [lmap library $libraries { string cat ' $library ' }]

# Write the job
# Two clocks need control_rule off, so glitches and crossings are left to
# the crossing check; scan is held off as in the functional mode, and both
# resets are held for as long as their synchronizers need
set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/lce.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: 'lce'" \
    "verilog_design2_top: 'lce'" \
    "liberty_files: \[[join $quoted {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \['mclk', 'rclk'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {mrst_n: 0, rrst_n: 0}" \
    "reset_cycles: 4" \
    "budget_wall_s: 3600" \
    "threads: 4" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
if {[llength $hints]} {
    lappend lines "hints: \['[lindex $hints 0]'\]"
}
if {[llength $ignored]} {
    lappend lines "ignored_cells: \[[join $ignored {, }]\]"
}
set channel [open [file join $work job.yaml] w]
puts $channel [join $lines "\n"]
close $channel
puts "eqcheck job: wrote [file join $work job.yaml]"
