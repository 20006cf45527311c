source [file join [file dirname [info script]] setup.tcl]

set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# Each session loads one corner, because with several loaded every view gets the slow
# clock-to-output.
read_physical
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb

# The constraints come without their driving cells, which would otherwise be counted into every
# arc from an input and again by the top's own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$design.spef

# LIBERTY
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ABSTRACT
if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
