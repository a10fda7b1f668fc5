# Unused spare cells, which the chain and scan checks leave out
#
# Spares are named spare_<cluster>_<function><n>. The list of used spares,
# one name a line, is the file that SPARE_USED names; a spare on it is a cell
# of the function and is judged as one. The list must exist, even when empty.

if {![info exists ::env(SPARE_USED)] || $::env(SPARE_USED) eq ""} {
    puts "spare_list: FAIL SPARE_USED does not name the list of used spares"
    exit 1
}
if {![file readable $::env(SPARE_USED)]} {
    puts "spare_list: FAIL no list of used spares at $::env(SPARE_USED)"
    exit 1
}
set ::used_spares [dict create]
set spare_channel [open $::env(SPARE_USED) r]
foreach spare_line [split [read $spare_channel] "\n"] {
    set spare_line [string trim [lindex [split $spare_line #] 0]]
    if {$spare_line eq ""} {
        continue
    }
    if {![regexp {^spare_c[0-9][0-9]_[a-z0-9]+[0-9]$} $spare_line]} {
        puts "spare_list: FAIL '$spare_line' in $::env(SPARE_USED) is not a spare's name"
        exit 1
    }
    dict set ::used_spares $spare_line 1
}
close $spare_channel

proc unused_spare {name} {
    expr {[string match spare_* $name] && ![dict exists $::used_spares $name]}
}
