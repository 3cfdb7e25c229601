# Extraction of a routed layout

set flow [file normalize [file join [file dirname [info script]] ..]]
source $flow/$::env(KIT)/setup.tcl
puts "extract: $::env(EXTRACT_DEF)"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut the kit's resistance, in ohms, which the technology LEF lacks for some vias
foreach {via resistance} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

# Extract with the first model of the rules, the one that sign-off reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
