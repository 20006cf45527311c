source [file join [file dirname [info script]] setup.tcl]

set out $::env(FINAL_DIR)
load_stage $::env(ECO_DIR)/$::env(DESIGN_NAME).odb 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
save_stage $out $::env(DESIGN_NAME)
