# design rules of the flow
# The kit allows 2.5 ns of transition. Under it, the top's long nets between
# the linker, the feeds and the partitions came out with up to 1.98 ns at the
# slow corner, 344 drivers over 1.0 ns, and a path from the tile sequencer
# into a partition's configuration pins missed flat timing by 45 ps behind
# three such nets while the top's own timing, through the partition's timing
# view, passed it (run top-05-signoff). The flow holds every top net to
# 1.0 ns, 11.5% of the clock period; sign-off judges the kit's limits.
set_max_transition 1.0 [current_design]
