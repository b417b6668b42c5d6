# Options of the layout tool that the flow scripts pass on through variables.

# After placement, setup repair changes only the cells of failing paths. Left
# to resize every cell for area, it gave away the slack of paths that had met
# at placement, and endpoints then lost up to 200 ps between placement and
# sign-off.
set setup_repair_options {-few_cells}
