# Parasitics of the final layout

source short/views/common.tcl
read_db $final_db

# The kit's rules hold a single RC model, so, as at sign-off, the same
# extraction serves as the maximum RC of SS and the minimum RC of FF
extract_parasitics -ext_model_file $extraction_rules
foreach corner $view_corners {
  write_spef [spef_file $corner]
}
