# Second round of the top's ECO, on the extracted wires of its own routing
#
# The first round repairs on sign-off's parasitics of the base database, and
# the nets that it adds or changes are timed on estimated wires. Where the
# router leads them round crowded places (under the notch, run
# seg_top-signoff-04), they end longer than estimated and break the slew
# limit. laypnr's repair_routed_timing extracts the routed result, repairs
# slew, load, setup and hold on it, routes and extracts again, and keeps a
# round only where it gains. The slew and load margins keep 10% in hand for
# the difference between its extraction and sign-off's. Its hold repair, like
# the first round's, pads only the ends that miss the margin: without
# -hold_missed_only it found 7 ends under the margin in run
# seg_top-signoff-11, inserted 3,047 hold buffers and resized 476 cells to
# keep slack in hand at ends that met it.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(ECO_HOLD_MARGIN) -hold_args {-hold_missed_only} \
  -design_args {-slew_margin 10 -cap_margin 10}
