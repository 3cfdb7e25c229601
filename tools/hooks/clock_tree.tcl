# Clock tree options of laypnr

# Bound the skew, since the tree builder otherwise spends skew on timing
lappend clock_options -max_skew $clock_skew_limit
