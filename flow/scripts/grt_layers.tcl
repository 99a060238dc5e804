# Global router's layer adjustments, layer by layer
#
# The platform takes a quarter off every layer from M2 to M6. On the
# partition's sixth build the global routes then put 58% of M3's tracks and
# 21% of M6's to use (5_1_grt.log), and detailed routing, which found the
# low layers full at the context array's pins, detoured the long nets there
# to three to six times their span with up to 220 vias: the nets that sign-off
# reads over the slew limit. SVE_GRT_LAYER_ADJUST lists layer and adjustment
# pairs; a higher adjustment on M2 and M3 moves the long nets' global routes
# to M4 to M6 before detailed routing starts. Sourced by the global-route
# stage (PRE_GLOBAL_ROUTE_TCL) and by every later stage that routes again.
if {[info exists ::env(SVE_GRT_LAYER_ADJUST)] && $::env(SVE_GRT_LAYER_ADJUST) ne ""} {
  set pairs $::env(SVE_GRT_LAYER_ADJUST)
  if {[llength $pairs] % 2 != 0} {
    utl::error FLW 1120 "grt_layers: SVE_GRT_LAYER_ADJUST wants layer and adjustment pairs, not '$pairs'"
  }
  foreach {layer adjustment} $pairs {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      utl::error FLW 1121 "grt_layers: no layer $layer"
    }
    set_global_routing_layer_adjustment $layer $adjustment
  }
  utl::info FLW 1122 "grt_layers: adjustments $pairs"
}
