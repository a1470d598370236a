# The router's estimates take their wire resistance and capacitance from the
# extraction rules, an option of its own, so that the clock wires read as
# they will once extracted. A level's tree stage and global route stage
# source this where it sets estimate_from_rules.
set_extraction_rules_file $::env(RC_RULES)
