# Options of the layout tool for the repair of an engineering change's cells.

# At the stock price of area, the third change's repair stopped after
# resizing a few cells, 26 ps short of its margin at the placement estimate,
# because its new cones missed by a third of the period. With a higher price
# of area and the high effort it buffers them and meets the margin.
set eco_repair_settings {{set_opt_config -area_per_period 30} {set_effort high}}
set eco_setup_repair_options {}
