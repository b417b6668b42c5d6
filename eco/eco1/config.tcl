# engineering change 1, made on the frozen routed layout; the frozen design's
# settings stay in flow/config.tcl, whose content its stages are stamped with
set eco_start_dir build/reproj
set eco_parasitics_dir build/signoff/reproj/parasitics
set eco_spef_corners {slow SS fast FF}
set eco_cones $build_dir/cones.txt
set eco_prefix eco1_
# new fillers keep the FILLER_ start, under which the barred-cell list allows
# the one-site filler
set eco_filler_prefix FILLER_eco1_
set eco_sequential_masters {SDFH* DFF* ICG* fakeram*}
set eco_chain_masters {BUF* HB*}
# The new nets are estimated from the placement, which read the routed change
# 33 ps optimistic at a margin of 25. Every other endpoint has over 70 ps at
# sign-off, so this margin still leaves their paths alone.
set eco_setup_margin 60
# SLVT is free to the repair of the change, whose cells are few; the flow
# keeps it for the stages after placement
set eco_repair_slvt 1
