# Hold repair after the top's global routing

# laypnr's hold repair keeps slack in hand at ends that meet the margin
# narrowly unless it is given -hold_missed_only. The flow's repair after
# global routing passes no such option, so it is added to every call of
# the flow's repair procedure in this stage. Without it, in trial
# seg_top-hold-02t, that repair inserted 5,436 hold buffers where 280 ends
# missed the 10-ps margin by at most 4.1 ps, and in seg_top-hold-03t, with
# no margin, 5,377 where 32 ends missed it.
rename ::repair_timing_helper ::repair_timing_helper_flow
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_flow {*}$args -hold_missed_only
}
