# spare group centres, in um from the core's south-west corner
# Each stage column has five groups up its logic strip, west of the SRAMs,
# and two in the maintenance strip below them.
proc partition_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stages 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr stages
    }
  }
  set stages [expr {$stages / 2}]
  set column_width [expr {double([[$block getCoreArea] dx]) / $dbu / $stages}]
  set groups {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set west [expr {$stage * $column_width}]
    set index 0
    foreach y {24.8 41.7 58.6 75.4 92.3} {
      lappend groups [list s${stage}_logic$index [expr {$west + 7.8}] $y {clk clk}]
      incr index
    }
    lappend groups [list s${stage}_maint0 [expr {$west + 8.35}] 8.2 {clk clk}]
    lappend groups [list s${stage}_maint1 [expr {$west + 25.04}] 8.2 {clk clk}]
  }
  return $groups
}
