foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's technology LEF has Via3's resistance commented out, so it takes the 20 ohms of Via2 and Via4.
set via3 [[ord::get_db_tech] findLayer Via3]
if {[$via3 getResistance] == 0} {
  $via3 setResistance 20.0
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
