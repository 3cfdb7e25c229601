# Wire values of laypnr

# Read the extraction rules with the constraints, so that the estimates of placement, clock
# tree and global routing foretell the extraction, and -flow keeps them over the platform's
# own wire values.
set_extraction_rules_file -flow $extraction_rules
