source [file join [file dirname [info script]] backend_setup.tcl]

# CLOCK BALANCE ON THE GLOBAL ROUTES
# The early branches of the three trees are slowed by clock-cell flavour (SLVT, LVT, RVT, one
# layout) on the global routes' parasitics, to leave the detailed route's drift room under
# the limits. No cell moves, so the guides stay valid for the router.
clock_balance_stage 6_grt $build/6_grt.spef 6_balance $balance_caps $balance_target
