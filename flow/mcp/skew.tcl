source [file join [file dirname [info script]] backend_setup.tcl]

# CLOCK SKEW ON THE ROUTED DATABASE
# The trees were balanced on the global routes (balance.tcl). The detailed route moves their
# sinks again by a few picoseconds, so the same balance runs once more as a trim, with the
# insertion limits as caps. A cell moved to a slower flavour of its own layout changes no
# placement and no route, so the route's SPEF stays valid for the ECO and for sign-off.
#
# One corner is loaded a session: with both in one mode, the tool takes the divided clocks'
# source latency early over both corners, which reads them about 30 ps early at SS. The stage
# is therefore four sessions (SKEW_PASS, run in this order by flow/backend.mk):
#   ss      the trim at SS on the route (6_route -> 6_skew_ss), which writes each clock cell's
#           branch window at SS;
#   ff      the trim at FF (6_skew_ss -> 6_skew_ff): the SS order of the sinks is not the FF
#           order, and the FF skew was the larger on levels_scratch (81.5 against 76.7 ps);
#           each move is bounded by the SS windows (balance_clock_fast_corner);
#   final   the trim at SS again (6_skew_ff -> 6_skew), which corrects any SS estimate of the
#           FF pass that was short;
#   report  the result read at FF, reported only.
set pass [expr {[info exists ::env(SKEW_PASS)] ? $::env(SKEW_PASS) : ""}]
set windows $build/reports/6_skew_ss_windows.txt
switch -- $pass {
    ss {
        clock_balance_stage 6_route $build/6_route.spef 6_skew_ss $skew_insertion_caps $skew_target \
            6_skew_before 6_skew_ss $windows
    }
    ff {
        clock_fast_stage 6_skew_ss $build/6_route.spef 6_skew_ff $skew_insertion_caps $windows \
            $skew_target_ff $skew_ss_margin
    }
    final {
        clock_balance_stage 6_skew_ff $build/6_route.spef 6_skew $skew_insertion_caps $skew_target \
            6_skew_final_before 6_skew
    }
    report {
        clock_fast_stage 6_skew $build/6_route.spef 6_skew {} {} {} {}
    }
    default {
        error "skew.tcl: SKEW_PASS is '$pass'; it is one of ss, ff, final, report"
    }
}
