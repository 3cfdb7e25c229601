# Netlist copy with one scan connection cut

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/scan_break.tcl NETLIST.v BROKEN.v"
    exit 2
}
lassign $argv in_file out_file

set channel [open $in_file r]
set text [read $channel]
close $channel

# Tie the scan input of the thousandth scan flop low, which cuts one chain in two
set pin_pattern {\.(SCD|SI)\((\s*[^)]*?\s*)\)}
set matches [regexp -all -indices -inline $pin_pattern $text]
set count [expr {[llength $matches] / 3}]
if {$count < 1000} {
    puts "SCAN FAIL: $in_file has only $count scan inputs"
    exit 1
}
lassign [lindex $matches 2998] name_first name_last
lassign [lindex $matches 2999] net_first net_last
set pin [string range $text $name_first $name_last]
set net [string trim [string range $text $net_first $net_last]]
set text [string replace $text $net_first $net_last "1'b0"]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "scan break: one $pin input, on $net before, tied low in $out_file"
