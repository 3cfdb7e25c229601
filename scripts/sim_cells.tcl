# Cell models for netlist simulation

if {[llength $argv] != 2 || [lindex $argv 0] ni {ihp asap7}} {
    puts stderr "usage: tclsh scripts/sim_cells.tcl ihp|asap7 OUT.v"
    exit 2
}
lassign $argv kit out_file

proc read_file {path} {
    if {![file readable $path]} {
        puts "SIM CELLS FAIL: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set output "`timescale 1ns/10ps\n"
if {$kit eq "ihp"} {
    set folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    append output [read_file $folder/sg13g2_udp.v] "\n"
    append output [read_file $folder/sg13g2_stdcell.v]
} else {

    # Add every RVT cell again under its LVT and SLVT names, since the kit ships
    # behavioural models of the RVT cells alone. The primitives are guarded.
    set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    foreach name {asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020
                  asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020
                  asap7sc7p5t_OA_RVT_TT_201020 empty} {
        set text [read_file $folder/$name.v]
        append output $text "\n"
        set block ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*module\s+\w+_ASAP7_75t_R\M} $line]} {
                set block "$line\n"
            } elseif {$block ne ""} {
                append block $line "\n"
                if {[regexp {^\s*endmodule} $line]} {
                    foreach vt {L SL} {
                        append output [regsub {^(\s*module\s+\w+)_ASAP7_75t_R\M} $block "\\1_ASAP7_75t_$vt"]
                    }
                    set block ""
                }
            }
        }
    }
}

set channel [open $out_file w]
puts $channel $output
close $channel
puts "sim cells: wrote $out_file for $kit"
