set corner $::env(CORNER)
set mode $::env(MODE)
set levels {lpm_partition axim_lpm}
set copies {u_lane0_west u_lane0_east u_lane1_west u_lane1_east}
set flat build/checks/flat
if {[info exists ::env(CHECKS)] && $::env(CHECKS) ne ""} {
  set flat $::env(CHECKS)/flat
}

proc stop {message} {
  puts "flat: FAIL $message"
  exit 1
}

# libraries of the corner; the SRAMs have a typical view only
suppress_msg 1212
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    if {[llength $files] != 1} {
      stop "no single $group $vt library at $process"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_256x32.lib

# netlists and parasitics as gathered by flat_prepare
if {![file exists $flat/sources]} {
  stop "no $flat/sources: run scripts/flat_prepare first"
}
set sources [open $flat/sources]
foreach line [split [string trim [read $sources]] "\n"] {
  puts "flat: $line"
}
close $sources
set parasitics {}
foreach level $levels {
  if {![file exists $flat/$level.v]} {
    stop "no netlist of $level"
  }
  read_verilog $flat/$level.v
  if {[file exists $flat/$level.$corner.spef]} {
    dict set parasitics $level $flat/$level.$corner.spef
  }
}
link_design axim_lpm

# parasitics
set missing {}
foreach level $levels {
  if {![dict exists $parasitics $level]} {
    lappend missing $level
  }
}

# The top's SPEF goes first, so that each copy's SPEF adds its half of every
# boundary net to the top's at the pin. Read the other way round, the top's
# nets replace the joined ones, and the boundary nets lose wire.
if {[dict exists $parasitics axim_lpm]} {
  read_spef [dict get $parasitics axim_lpm]
}
if {[dict exists $parasitics lpm_partition]} {
  foreach copy $copies {
    read_spef -path $copy [dict get $parasitics lpm_partition]
  }
}
set ::flat_degraded ""
if {![llength $missing]} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unparsed parasitic annotation report"
  }
  if {$partial > 0} {
    stop "$partial drivers have part of their net's parasitics only"
  }
}
if {[llength $missing]} {
  set ::flat_degraded "no parasitics of [join $missing { and }], so their wires have no delay and clocks are ideal"
}

# The top's constraints of the mode. Clocks are propagated once the netlists
# carry a clock tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$::flat_degraded eq ""}]
read_sdc constraints/axim_lpm/$mode.sdc
puts "flat: $mode at $corner ($process), [llength [get_cells -hierarchical *]] instances"
if {$::flat_degraded ne ""} {
  puts "flat: DEGRADED $::flat_degraded: estimates, not the check"
}
