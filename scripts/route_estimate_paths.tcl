# Paths through named endpoints on a database after global routing, on the global-route parasitics with
# propagated clocks, at SS. PATH_DATABASE, PATH_SDC and PATH_PINS (pin patterns, one report each) come from
# the environment, with DPM_SETTINGS and PLATFORM_DIR as for a flow stage.
source $::env(DPM_SETTINGS)
source flow/liberty.tcl
read_db $::env(PATH_DATABASE)
read_sdc $::env(PATH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

foreach pattern $::env(PATH_PINS) {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    error "no pin matches $pattern"
  }
  report_checks -path_delay max -corner slow -through $pins -fields {slew cap fanout}
}

report_checks -path_delay max -corner slow -group_path_count 12 -format end
report_wns
report_tns
