# Window sequencer copy with a lost reset

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/reset_x_fault.tcl window_ctrl.sv OUT.sv"
    exit 2
}
lassign $argv in_file out_file

set channel [open $in_file r]
set text [read $channel]
close $channel

# Let has_config keep its unknown start value through the reset
set count [regsub {(if \(core_reset \| ~host_reset_clk_n\) begin\s*has_config <= )1'b0;} $text {\1has_config;} text]
if {$count != 1} {
    puts "RESET-X FAIL: the reset of has_config was not found in $in_file"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "reset x fault: $out_file keeps has_config through the reset"
