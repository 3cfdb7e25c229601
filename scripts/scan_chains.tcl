# Scan chain order from a layout

# Scan flops: scan input pin, output pin, output inverted
set flop_cells {
    {sg13g2_sdfrbpq_* SCD Q 0}
    {SDFH*_ASAP7_75t_* SI QN 1}
}

# Cells that a chain may pass through: input, output, inverted
set link_cells {
    {sg13g2_buf_* A X 0}
    {sg13g2_dlygate* A X 0}
    {sg13g2_inv_* A Y 1}
    {BUFx*_ASAP7_75t_* A Y 0}
    {HB*_ASAP7_75t_* A Y 0}
    {INVx*_ASAP7_75t_* A Y 1}
}

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/scan_chains.tcl LAYOUT.def PLUSARGS.f"
    exit 2
}
lassign $argv def_file plusargs_file

proc cell_rule {rules master} {
    foreach rule $rules {
        if {[string match [lindex $rule 0] $master]} {
            return [lrange $rule 1 end]
        }
    }
    return {}
}

# Read the components and the connections of every net
puts "scan chains: reading $def_file"
set channel [open $def_file r]
set section ""
set net ""
set in_pins 0
set nets_read 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|NETS) } $line -> name]} {
        set section $name
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^- (\S+) (\S+)} $line -> inst master]} {
            set master_of([string map {\\ {}} $inst]) $master
        }
    } elseif {$section eq "NETS"} {
        if {[regexp {^- (\S+)(.*)$} $line -> name rest]} {
            set net [string map {\\ {}} $name]
            set line $rest
            set in_pins 1
            incr nets_read
        }
        if {!$in_pins} continue
        set plus [string first + $line]
        if {$plus >= 0} {
            set line [string range $line 0 [expr {$plus - 1}]]
            set in_pins 0
        }
        foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
            set inst [string map {\\ {}} $inst]
            lappend loads($net) [list $inst $pin]
            set net_of($inst/$pin) $net
        }
        if {[string first ";" $line] >= 0} {
            set in_pins 0
        }
    }
}
close $channel
puts "scan chains: [array size master_of] components, $nets_read nets"
if {[array size master_of] == 0 || $nets_read == 0} {
    puts "SCAN FAIL: no components or nets in $def_file"
    exit 1
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc reach {net parity} {
    global loads master_of net_of flop_cells link_cells
    set found {}
    if {![info exists loads($net)]} {
        return $found
    }
    foreach load $loads($net) {
        lassign $load inst pin
        if {$inst eq "PIN"} {
            if {[string match "scan_out*" $pin]} {
                lappend found [list port $pin $parity]
            }
            continue
        }
        if {![info exists master_of($inst)]} continue
        set master $master_of($inst)
        set flop [cell_rule $flop_cells $master]
        if {$flop ne "" && $pin eq [lindex $flop 0]} {
            lappend found [list flop $inst $parity]
            continue
        }
        set link [cell_rule $link_cells $master]
        if {$link ne "" && $pin eq [lindex $link 0]} {
            set key $inst/[lindex $link 1]
            if {[info exists net_of($key)]} {
                lappend found {*}[reach $net_of($key) [expr {$parity ^ [lindex $link 2]}]]
            }
        }
    }
    return $found
}

# Trace each chain from its scan input to its scan output
set errors 0
set total 0
set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_in\[$chain\]"
    if {![info exists net_of(PIN/$port)]} {
        puts "SCAN FAIL: $port is not connected"
        incr errors
        continue
    }
    set net $net_of(PIN/$port)
    set parity 0
    set length 0
    set first ""
    set last ""
    while {1} {
        set found [reach $net $parity]
        if {[llength $found] != 1} {
            puts "SCAN FAIL: chain $chain after $length flops ([expr {$last eq {} ? $port : $last}]) reaches [llength $found] scan inputs: $found"
            incr errors
            break
        }
        lassign [lindex $found 0] kind name parity
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                puts "SCAN FAIL: chain $chain ends at $name"
                incr errors
            }
            break
        }
        if {[info exists on_chain($name)]} {
            puts "SCAN FAIL: chain $chain loops back to $name"
            incr errors
            break
        }
        set on_chain($name) $chain
        incr length
        if {$first eq ""} {
            set first $name
        }
        set last $name
        set flop [cell_rule $flop_cells $master_of($name)]
        set parity [expr {$parity ^ [lindex $flop 2]}]
        set net $net_of($name/[lindex $flop 1])
    }
    puts [format "scan chains: chain %d has %d flops, %s, from %s to %s" $chain $length \
              [expr {$parity ? "inverting" : "not inverting"}] $first $last]
    incr total $length
    lappend plusargs "+length$chain=$length" "+invert$chain=$parity"
}

# Require every scan flop on a chain. Spare flops stay off the chains, with their inputs tied,
# until a metal fix uses them.
set flops 0
set missing 0
foreach inst [array names master_of] {
    if {[cell_rule $flop_cells $master_of($inst)] eq "" || [string match spare_* $inst]} continue
    incr flops
    if {![info exists on_chain($inst)]} {
        if {[incr missing] <= 5} {
            puts "SCAN FAIL: $inst is on no chain"
        }
        incr errors
    }
}
puts "scan chains: $total of $flops scan flops on the eight chains"

if {$errors > 0} {
    puts "SCAN FAIL: $errors errors in the chain order"
    exit 1
}
set channel [open $plusargs_file w]
puts $channel [join $plusargs "\n"]
close $channel
puts "scan chains: wrote $plusargs_file"
