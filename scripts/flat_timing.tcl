set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}

# libraries of the corner
# The kit's ICG gives the rising CLK to GCLK arc a condition on SE, which case analysis in shift makes
# false, so no clock edge would pass a gate that scan_mode holds open. Copies without that condition are read.
set copies_dir $::env(FLAT_WORK)/liberty_${mode}_$corner
file mkdir $copies_dir
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {[file extension $lib] eq ".lib"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib $copies_dir/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
      }
    }
    read_liberty $lib
  }
}
foreach master {fakeram7_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# both netlists, linked at the top
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dpm_top
foreach copy $partitions {
  if {[get_cells -quiet $copy] eq "" || [get_property [get_cells $copy] is_hierarchical] != 1} {
    error "$copy is not a hierarchical instance of the partition netlist"
  }
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $partitions {
  read_spef -path $copy $::env(FLAT_PART_SPEF)
}

# Drivers without a load (unread inputs, open scan inputs, the tree's dummy loads) carry no parasitics, and
# every other driver must.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "cannot find the unannotated driver $name"
  }
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 9]"
}

# constraints
# The sessions time the routed tree. The SDC's port budgets count from the register nearest the mean clock
# arrival, and at the top's sign-off that mean is over the top's own registers, since the partitions and
# the SRAMs are macros there. Here every register of the partitions counts too, and on swap-top-k the
# register chosen in func was one inside a partition, which shares no clock path with the distributor:
# s_axis_tvalid read -11.4 ps here while the top's own run met it. The budgets are therefore taken from the
# same register as the top's sign-off run of this mode and corner, read from that run's effective SDC.
set ::clock_tree_built 1
set effective $::env(FLAT_TOP_EFFECTIVE_SDC)
set stream [open $effective]
set references [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
set stream [open constraints/dpm_top_${mode}.sdc]
set text [read $stream]
close $stream
foreach clock {core_clk reg_clk} {
  if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
    error "$effective: expected one reference register for $clock, found\
      [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {none}}]"
  }
  set pin [lindex [dict keys [dict get $references $clock]] 0]
  if {[get_pins -quiet $pin] eq ""} {
    error "the top's reference register $pin for $clock is not in the flat netlist"
  }
  set count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text]
  if {$count != 1} {
    error "constraints/dpm_top_${mode}.sdc: expected one at_mean_arrival $clock, found $count"
  }
  puts "REFERENCE $clock $pin"
}
if {[string first at_mean_arrival $text] >= 0} {
  error "constraints/dpm_top_${mode}.sdc: an at_mean_arrival is left that names no clock of the top"
}
set copy $::env(FLAT_WORK)/dpm_top_${mode}_$corner.sdc
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
read_sdc $copy
# The mode's further files, as sign-off reads them (signoff/dpm_top.toml).
foreach extra [lsort [glob -nocomplain constraints/dpm_top_${mode}_*.sdc]] {
  set stream [open $extra]
  set extra_text [read $stream]
  close $stream
  if {[string first at_mean_arrival $extra_text] >= 0} {
    error "$extra: at_mean_arrival outside the mode's main file"
  }
  read_sdc $extra
}
set_propagated_clock [all_clocks]
# The spectra macros inside the partitions have a typical view only. The top's SDC derates its own macros,
# so the partition's 10% is added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
puts [format "FIGURE setup_wns_ps %.1f" $setup_wns]
puts [format "FIGURE setup_tns_ps %.1f" $setup_tns]
puts [format "FIGURE hold_wns_ps %.1f" $hold_wns]
puts [format "FIGURE hold_tns_ps %.1f" $hold_tns]

# core_clk latency at register clock pins
# Every latency is the late arrival at this corner, so the derate scales all of them alike.
set groups [dict create top {}]
foreach copy $partitions {
  dict set groups $copy {}
}
set unclocked {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set group top
  set name [get_full_name $pin]
  foreach copy $partitions {
    if {[string match $copy/* $name]} {
      set group $copy
    }
  }
  dict lappend groups $group $latency
  if {![info exists earliest] || $latency < [lindex $earliest 0]} {
    set earliest [list $latency $name]
  }
  if {![info exists latest] || $latency > [lindex $latest 0]} {
    set latest [list $latency $name]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] core_clk register pins have no arrival: [lrange $unclocked 0 4]"
}
set all {}
dict for {group latencies} $groups {
  if {![llength $latencies]} {
    error "no core_clk register in $group"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "LATENCY %s registers %d min %.1f max %.1f mean %.1f skew %.1f" \
    $group [llength $latencies] $low $high $mean [expr {$high - $low}]]
  lappend all {*}$latencies
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "FIGURE core_registers %d" [llength $all]]
puts [format "FIGURE core_latency_min_ps %.1f" $low]
puts [format "FIGURE core_latency_max_ps %.1f" $high]
puts [format "FIGURE core_latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
puts [format "FIGURE core_skew_ps %.1f" [expr {$high - $low}]]
puts [format "EARLIEST %.1f %s" {*}$earliest]
puts [format "LATEST %.1f %s" {*}$latest]
puts "session complete"
