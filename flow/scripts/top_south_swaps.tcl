# Flavour steps on the south paths of the routed top, against sign-off's
# parasitics (SVE_ECO_SPEF_DIR): top_south_eco.tcl with no cell added
# (SVE_SOUTH_ECO_SWAPS_ONLY), after the south ECO has been routed and
# extracted again. Nothing is routed; the final report, netlist,
# parasitics and GDS are then written again (do-6_report do-gds).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach {corner spef} {WC SS BC FF} {
  set file $::env(SVE_ECO_SPEF_DIR)/$spef.spef
  if {![file exists $file]} {
    utl::error FLW 1113 "top_south_swaps: $file is missing"
  }
  read_spef -corner $corner $file
}
set ::env(SVE_SOUTH_ECO_SWAPS_ONLY) 1
source [file join [file dirname [info script]] top_south_eco.tcl]
if {![design_is_routed]} {
  utl::error FLW 1114 "top_south_swaps: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
