# spare group centres, in um from the core's south-west corner
# The middle band of the west strip, beside the register file, the command
# engine and the allocator, has two groups a row, each with one flop on the
# register clock. The rest of the west strip and the east strip have one.
proc top_spare_groups {} {
  set groups {}
  set index 0
  foreach y {64.5 81.7 98.9} {
    foreach x {11.9 17.0} {
      lappend groups [list band$index $x $y {reg_clk clk}]
      incr index
    }
  }
  foreach y {116.1 133.3 150.5} {
    foreach x {4.86 14.58} {
      lappend groups [list band$index $x $y {reg_clk clk}]
      incr index
    }
  }
  set index 0
  foreach y {7.0 21.0 35.0 49.0 164.1 178.1 192.1 206.1} {
    lappend groups [list west$index 9.72 $y {clk clk}]
    incr index
  }
  set index 0
  foreach y {13.3 39.9 66.5 93.1 119.7 146.3 172.9 199.5} {
    lappend groups [list east$index 435.18 $y {clk clk}]
    incr index
  }
  return $groups
}
