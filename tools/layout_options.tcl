# Options of the layout tool that the flow scripts pass on through variables.

# After placement, setup repair changes only the cells of failing paths. Left
# to resize every cell for area, it gave away the slack of paths that had met
# at placement, and endpoints then lost up to 200 ps between placement and
# sign-off.
set setup_repair_options {-few_cells}

# On the global routes, hold repair pads only the ends that miss its margin.
# By default it also kept slack in hand at ends that met it, and padded about
# 2,000 scan paths a second time after the tree stage had padded them.
set hold_repair_options {-hold_missed_only}

# Repair leaves the nets ahead of asynchronous set and reset pins and into
# the macros as they are. By default it cut them into short runs of weak
# buffers against crosstalk, which took the reset path from rst_n to
# pose_ready from 361 to 509 ps after placement and made it the worst case
# of the layer RC check. The flow routes those reset nets at double spacing
# instead, and the macro inputs are synchronous and timed.
set repair_settings {{set_signoff_parts -noise_cures 0}}
