# Wire values of laypnr

# Read the extraction rules with the constraints, so that the estimates of placement, clock
# tree and global routing foretell the extraction, and -flow keeps them over the platform's
# own wire values.
set_extraction_rules_file -flow $extraction_rules

# Give the flow's scripts OpenSTA's fanout and fanin searches under their usual names
if {[info commands all_fanout] eq ""} {
    proc all_fanout {args} {
        return [get_fanout {*}$args]
    }
}
if {[info commands all_fanin] eq ""} {
    proc all_fanin {args} {
        return [get_fanin {*}$args]
    }
}
