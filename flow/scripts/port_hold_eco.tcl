# Hold ECO of the routed partition, against sign-off's parasitics
#
# The global-route stage mends hold on its own estimate of the clock tree,
# and routing then moves the registers' clock arrivals apart: on the build
# with the outline fixed at RTL freeze, hold met its 10 ps margin after the
# global-route stage, and sign-off read -24.3 ps at FF on 190 endpoints, the
# descriptor inputs into their registers, whose clock came 67 ps after the
# mean arrival that the inputs' budget counts from (run record "sve_port,
# the outline fixed at RTL freeze"). The flavour swaps after routing cannot
# slow the RVT hold buffers already there. This edit, sourced by
# eco_route_stage.tcl (SVE_ECO_EDIT_TCL) with sign-off's SS and FF
# parasitics read, puts hold buffers ahead of the endpoints that miss hold
# by SVE_ECO_HOLD_MARGIN where setup keeps SVE_ECO_ROUTE_SETUP_MARGIN, and
# nothing else: no slew or setup buffer, since the context array has no
# free tracks for a larger ECO (run record "Routing of an ECO with the other
# wires held").
set ends [llength [find_timing_paths -path_delay min -slack_max $::env(SVE_ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 1130 "port_hold_eco: [format %.1f [worst_slack -min]] ps worst hold, $ends endpoints under the margin of $::env(SVE_ECO_HOLD_MARGIN) ps"
if {$ends == 0} {
  utl::error FLW 1131 "port_hold_eco: no endpoint misses hold by the margin, so there is nothing to route; leave PORT_ECO_HOLD off"
}
repair_timing -hold -hold_margin $::env(SVE_ECO_HOLD_MARGIN) -setup_margin $::env(SVE_ECO_ROUTE_SETUP_MARGIN) -verbose
utl::info FLW 1132 "port_hold_eco: hold [format %.1f [worst_slack -min]] ps after the buffers, on the repair's own view of the new nets"
