# usage: CHECK_LAYOUT=IN.odb CHECK_OUTPUT=OUT.odb PNR tests/cases/clock_cell_resized.tcl
# Resizes one clock gate to ICGx3, which clock_cells.txt does not list, as a
# timing repair could.

read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no ICGx2_ASAP7_75t_L in $::env(CHECK_LAYOUT)"
}
$gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
puts "[$gate getName] is now [[$gate getMaster] getName]"
write_db $::env(CHECK_OUTPUT)
