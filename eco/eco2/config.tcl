# engineering change 2, made on the routed layout of the column-clamp change
set eco_start_dir build/eco1
set eco_parasitics_dir build/signoff/reproj_eco1/parasitics
set eco_spef_corners {slow SS fast FF}
set eco_gates $build_dir/gates.txt
set eco_prefix eco2_
set eco_filler_prefix FILLER_eco2_

# Each gate stands beside its macro's clock pin, off the macro's halo, and
# takes the place of the leaf buffer that drove the pin.
set eco_gate_offset 1.5
set eco_gate_shares {0.2 0.4 0.6}

# Signal nets that the gates join are routed again with double spacing, so
# that their new wires beside the macro pins do not couple into the register
# clock nets there and move the port registers.
set eco_signal_rule long_net_spacing

# Every macro keeps the clock arrival of release 1.1 within this much at SS
# and FF, by the placement estimate, which leaves room under the 8 ps allowed for the
# difference between the estimate and the extracted layout.
set eco_arrival_tolerance 4
set eco_tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_tree_steps 12

# Setup is repaired only where the change makes it fail, so that the paths
# of the first change, which it does not touch, keep their cells.
set eco_setup_margin 0
set eco_repair_slvt 1
