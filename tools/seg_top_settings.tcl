# Router settings of the top

# Leave out the noise cures on wires over the partitions. laypnr's repair
# put 45,031 buffers on 40,887 nets for them, and the incremental global
# route after it stopped with GRT-0232 (run seg_top-route-03). No limit of
# the specification asks for crosstalk, and sign-off does not time it.
set_signoff_parts -noise_cures 0
