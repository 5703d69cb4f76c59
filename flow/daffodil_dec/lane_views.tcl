# provisional lane views from a lane database before its final views exist, one corner a session,
# since with several corners loaded every view gets the slow clock-to-output
set corner $::env(LANE_VIEW_CORNER)
set output $::env(LANE_VIEW_DIR)
set platform $::env(PLATFORM_DIR)

# libraries of the corner, every threshold voltage the lane may use
set process [dict get {slow SS fast FF typical TT} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      if {![string match *_250407* $file]} {
        read_liberty $file
      }
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

read_db $::env(LANE_VIEW_DB)

# the clock port's driving cell would be counted into every arc of the model, so the
# lane's own constraints are read without it
rename set_driving_cell lane_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(LANE_VIEW_SDC)
rename set_driving_cell {}
rename lane_views_set_driving_cell set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

# an unbuilt tree is modelled by the lane's insertion budget as an ideal latency
if {[info exists ::env(LANE_VIEW_LATENCY)]} {
  set_clock_latency $::env(LANE_VIEW_LATENCY) [get_clocks clk]
}

set model $output/dec_lane_$corner.lib
write_timing_model -library_name dec_lane_$corner -cell_name dec_lane $model

# the model traces the clock tree paths on the unbuilt clock net (several ns and about 400 fF at the
# clock pin), so the clock pin gets the insertion budget and the load of one clock buffer instead
if {[info exists ::env(LANE_VIEW_LATENCY)]} {
  set file [open $model]
  set text [read $file]
  close $file
  set latency [format %.5f $::env(LANE_VIEW_LATENCY)]
  regsub {(pin\("clk"\) \{[^\}]*capacitance : )[0-9.]+} $text {\1 1.5000} text
  regsub -all {(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[0-9.]+} $text "\\1$latency" text
  regsub -all {(_clock_tree_path;\s+cell_rise\(scalar\) \{[^\}]*\}\s+cell_fall\(scalar\) \{\s+values\(")[0-9.]+} $text "\\1$latency" text
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/dec_lane.lef
}
