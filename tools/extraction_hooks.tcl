# laypnr's own commands behind release 1.4's leaf balance

# Estimates on the global routes that foretell the extraction, from the
# kit's extraction rules
proc estimate_by_extraction_rules {} {
  set_extraction_rules_file $::extraction_rules
}
