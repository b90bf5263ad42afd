source $::env(DPM_SETTINGS)
set build $::env(DPM_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(DPM_CORNER)
set source $::env(DPM_ABSTRACT_SOURCE)
set views $build/abstract

# One corner per session, because a session with several corners writes the slow clock-to-output into every view.
set tag [dict get {slow SS typical TT fast FF} $corner]
read_db $build/$source.odb
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach master $macro_masters {
  read_liberty [file join $platform lib NLDM $master.lib]
}

# The view SDC leaves out the port driving cell and the output load, which would otherwise be counted into
# every arc: with the 10 fF load, clock-to-output at FF came out 13 ps late at the top's own load (route-part-h).
source $platform/setRC.tcl
# The parasitics go in ahead of the SDC, whose port budgets follow the extracted mean clock arrival. Read the
# other way round, with no timing update before write_timing_model, the clock-to-output of cm_req at SS came
# out 29 ps short (545 against 574 ps, views of route-part-e).
if {[file exists $build/$source.spef]} {
  set ::clock_tree_built 1
  read_spef $build/$source.spef
  read_sdc $views/view.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/view.sdc
  estimate_parasitics -placement
}

# The timing model, with the input constraints that flow/view_constraints.tcl adds.
set view_lib $views/${design}_$corner.lib
source flow/view_constraints.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
