source [file join [file dirname [info script]] setup.tcl]

set out $::env(FINAL_DIR)
load_stage $::env(ECO_DIR)/$::env(DESIGN_NAME).odb 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
save_stage $out $::env(DESIGN_NAME)

# SPARE CELLS
# Each group with its cells and the lower-left corner of the box around them.
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
  }
}
set file [open $out/spares.rpt w]
puts $file [format "%-6s %9s %9s %9s %9s  %s" group x_um y_um width_um height_um cells]
foreach group [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $group]
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts $file [format "%-6d %9.3f %9.3f %9.3f %9.3f  %s" $group [um $x0] [um $y0] [um [expr {$x1 - $x0}]] \
    [um [expr {$y1 - $y0}]] [join [lsort [lmap inst $insts {[$inst getMaster] getName}]] " "]]
}
close $file
