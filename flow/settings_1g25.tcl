# Settings of the 1.25 GHz grade fde_slice_1g25, which flow/settings.tcl sources after its own.

# FLOORPLAN
# The grade drops into release 1.2's strip: the same die and core, so its utilization is a result.
set ::env(CORE_SIZE) {330.048 66.420}

# CLOCK TREE
# The top balances its tree to release 1.2's mean arrival at the registers, 371.1 ps at SS and 249.7
# ps at FF. The tree's own estimate read 2.1 ps over the extracted mean on release 1.2, and root
# delay buffers bring the slow mean to this target; the fast one follows within a few ps.
set ::env(CTS_MEAN_ARRIVAL) 373.2
