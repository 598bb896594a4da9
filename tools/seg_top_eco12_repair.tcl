# Routed repair of the top's release 1.2 ECO
#
# As the second round of release 1.1's ECO (seg_top_eco_routed.tcl), but
# aiming setup at the flow's own margin (SETUP_SLACK_MARGIN, 20 ps), since
# the ECO's new paths start at estimated sizes. In trial seg_top-eco12-01t,
# at a margin of 0, the new ahb_hresp output path was left at +11.8 ps of
# flat setup at SS. The start's cells are held by the stage, so that only
# the ECO's own cells change and new buffers are added.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args {-slew_margin 10 -cap_margin 10}
