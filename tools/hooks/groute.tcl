# The router's estimate of the global routes takes its wire resistance and
# capacitance from the extraction rules, an option of its own, so that the
# clock wires read as they will once extracted.
set_extraction_rules_file $::env(RC_RULES)
