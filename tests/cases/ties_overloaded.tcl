# Layout with one tie over its load limit

set kit $::env(KIT)
set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/$kit/setup.tcl
puts "ties_overloaded: joining two tie nets of $::env(TIES_DEF)"

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(TIES_DEF)
set block [ord::get_db_block]

# Move the loads of other tie-high nets onto the first until it drives one more than the limit
lassign $tie_high master_name pin_name
set first ""
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {$first eq ""} {
        set first $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || [llength [$first getITerms]] - 1 > $tie_max_loads} continue
        $iterm disconnect
        $iterm connect $first
        incr moved
    }
    if {[llength [$first getITerms]] - 1 > $tie_max_loads} break
}
if {$first eq "" || [llength [$first getITerms]] - 1 <= $tie_max_loads} {
    error "ties_overloaded: too few tie-high loads to pass the limit of $tie_max_loads"
}
puts "ties_overloaded: [$first getName] now drives [expr {[llength [$first getITerms]] - 1}] loads, $moved moved"

write_def $::env(BAD_DEF)
puts "ties_overloaded: wrote $::env(BAD_DEF)"
