source [file join [file dirname [info script]] backend_setup.tcl]

# CLOCK SKEW ON THE ROUTED DATABASE
# The trees were balanced on the global routes (balance.tcl). The detailed route moves their
# sinks again by a few picoseconds, so the same balance runs once more as a trim, with the
# insertion limits as caps. A cell moved to a slower flavour of its own layout changes no
# placement and no route, so the route's SPEF stays valid for the ECO and for sign-off.
#
# One corner is loaded (SS): with both in one mode, the tool takes the divided clocks' source
# latency early over both corners, which reads them about 30 ps early at SS.
clock_balance_stage 6_route $build/6_route.spef 6_skew $skew_insertion_caps $skew_target
