# repair on extracted wires
# laypnr's own round of repair after detailed routing: it extracts, repairs setup, hold and limits,
# routes the changes and undoes a round that made things worse. the clock tree's delays on extracted
# wires differ from the global-route estimate by up to 30 ps, and the hold of the input ports follows them.
# ends that already keep the hold margin get no padding: on the routed base that padding was 2,300 of
# the 2,500 hold buffers of this round. sign-off reads hold about 2.5 ps below this round's own timing
# at the fast corner, so the margin is 8 ps.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 8 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
