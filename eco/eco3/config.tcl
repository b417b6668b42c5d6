# engineering change 3, made on the routed layout of the macro clock-gate
# change
set eco_start_dir build/eco2
set eco_parasitics_dir build/signoff/reproj_eco2/parasitics
set eco_spef_corners {slow SS fast FF}
set eco_cones $build_dir/cones.txt
set eco_prefix eco3_
set eco_filler_prefix FILLER_eco3_
set eco_sequential_masters {SDFH* DFF* ICG* fakeram*}
set eco_chain_masters {BUF* HB*}

# New registers take the scan twin of their synthesized flop, as the frozen
# flow's scan swap does, and enter their sibling's chain just ahead of it.
set eco_scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# As in the first change, the new nets are estimated from the placement
# with a margin that covers the estimate's optimism on routed ECO nets.
set eco_setup_margin 60

# The cones take register outputs as they are, ahead of the buffers that the
# start layout gave them, so a net such as core_reset's gains a dozen far
# loads. Repair buffers the nets that reach the change down to this fanout.
set eco_max_fanout 8
set eco_repair_slvt 1
