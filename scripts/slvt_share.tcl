read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# standard cells by threshold flavour
# Well taps, fill and decap carry no logic and are left out, so they cannot dilute the share.
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
    default { lappend unknown [$master getName] }
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
}
puts "CELLS [$block getName] [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SRAM]"
