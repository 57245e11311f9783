# Moquegua-MCT placement timing report

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summarize setup at the slow corner
set report $::env(REPORTS_DIR)/place_timing.txt
puts "Writing $report"
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Count cells and Vt
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[string match SDF* [$master getName]]} {
      dict incr counts scan_flops
    }
    if {[string match ICG* [$master getName]]} {
      dict incr counts clock_gates
    }
  }
}
set out [open $report a]
puts $out "Instances: $counts"
close $out

# List the ten worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $report
puts [exec head -20 $report]
