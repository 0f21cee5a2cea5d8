source flow/setup.tcl
read_db [env_or SRAM_CLOCK_DB $build_dir/4_cts.odb]

# two delay cells ahead of table 2's clock pin
# They make its clock about 0.4 ns later at the slow corner, more than the read capture keeps, and 0.17 ns later at
# the fast corner, more than its input hold keeps.
set block [ord::get_db_block]
set sram [lindex [dict get [sram_instances] 2] 0]
set clock_pin [$sram findITerm A_CLK]
lassign [$clock_pin getAvgXY] found x y
set net [$clock_pin getNet]
foreach stage {0 1} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] sram_clock_delay_$stage]
  set output [odb::dbNet_create $block sram_clock_delay_$stage]
  $output setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net $output
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(DELAYED_DB)
