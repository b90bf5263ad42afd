set platform $::env(PLATFORM_DIR)
set build $::env(DPM_BUILD)
set views $::env(DPM_VIEWS)

read_db $build/6_final.odb

# hardened blocks inside the level
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      lappend blocks [$master getName]
    }
  }
}

# cells, macros and blocks at each corner of the session
# A block is read from its own hand-off views of the same corner, so that both levels rest on one set.
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $platform lib NLDM $master.lib]
  }
  foreach block $blocks {
    read_liberty -corner $corner [file join [file dirname $views] $block ${block}_$corner.lib]
  }
}

# parasitics
# The kit has one extraction corner, so the final step's SPEF serves every corner.
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# The SDC is read after the parasitics, as at sign-off, because the port budgets follow the extracted
# mean clock arrival. Read the other way round, with no timing update between read_spef and
# write_timing_model, the partition's clock-to-output at SS came out 29 ps short (545 against 574 ps on cm_req).
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists extra_sdc]} {
  foreach file $extra_sdc {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]
