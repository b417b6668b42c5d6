# usage: gatesyn tools/synth.tcl TOP NETLIST STAGES REPORTS SOURCES..
lassign $argv top netlist stages reports
set sources [lrange $argv 4 end]
file mkdir $reports

set_thread_count 4

# slow corner, LVT first, macros last
set tech_build build/tech
if {[info exists env(TECH_BUILD)]} {
  set tech_build $env(TECH_BUILD)
}
if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
} else {
  set platform_dir $env(FLOW_HOME)/platforms/asap7
}
foreach flavour {LVT RVT SLVT} {
  read_liberty [lsort [glob $tech_build/lib/ss/*_${flavour}_*.lib]]
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# layout estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
source flow/tech/layer_rc.tcl

# Port budgets count from the mean clock arrival at the registers, so ports
# see no clock tree depth, as on an ideal clock.
set_layout_estimate -figures {latency 0 latency_growth 0}

# barred cells, those allowed in wrappers and the scan swap included
set channel [open flow/tech/dont_use.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set_dont_use -quiet [lindex $line 0]
}
close $channel

# Registers keep their names, polarity and count, so that sign-off can pair
# them with the RTL and the scan swap finds one flop per register bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# cells are named by their unit
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
link_design

# clock gates and reset synchronizer stages that the RTL places
set_dont_touch [get_cells -quiet {*.u_icg *rst_sync.u_first *rst_sync.u_second}]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesis takes 5% more late derate than layout and sign-off, which leaves
# the placement room that the stage margins ask for.
set_timing_derate -late 1.10

synthesize -effort high -stages $stages

write_netlist -flat -paths $netlist

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_checks -path_count 100 -format end > $reports/synth_endpoints.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_self_check > $reports/synth_self_check.txt
