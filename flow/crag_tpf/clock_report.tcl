# --------------------------------------------------------------
# clock_report.tcl   Clock arrival at bank pins and top registers
# --------------------------------------------------------------
# One corner a session, so that no arrival mixes two corners.

foreach lib $::env(CRAG_LIBS) { read_liberty $lib }
read_db $::env(CRAG_DB)
set ::clock_tree_built 1
read_sdc $::env(CRAG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(CRAG_SPEF)] && $::env(CRAG_SPEF) ne ""} {
  read_spef $::env(CRAG_SPEF)
  set parasitics "SPEF"
} elseif {[info exists ::env(CRAG_GUIDES)] && $::env(CRAG_GUIDES) ne ""} {
  read_guides $::env(CRAG_GUIDES)
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  # The tree stage's own estimate of the clock wires (clock.tcl)
  set_wire_rc -clock -resistance 2.4e-3 -capacitance 0.25
  estimate_parasitics -placement
  set parasitics "placement"
}

proc rise_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || [string match *INF* $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# ==============================================================
# Bank internal insertion from the view
# ==============================================================
# Midway between the clock tree path arcs of the view's clk pin
set internal ""
set bank_lib [lsearch -inline -glob $::env(CRAG_LIBS) *crag_bank*]
set handle [open $bank_lib]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set early [string first min_clock_tree_path $text $start]
set late  [string first max_clock_tree_path $text $start]
if {$start >= 0 && $early >= 0 && $late >= 0 &&
    [regexp -start $early {values\("([0-9.]+)"\)} $text -> early_value] &&
    [regexp -start $late {values\("([0-9.]+)"\)} $text -> late_value]} {
  set internal [expr {($early_value + $late_value) / 2.0}]
}

# ==============================================================
# Arrivals
# ==============================================================
set corner $::env(CRAG_CORNER)
puts [format "CLOCK %-22s %s, %s parasitics" corner $corner $parasitics]

set bank_times {}
set bank_pins {}
foreach pin [get_pins u_bank*/clk] {
  lappend bank_pins [get_full_name $pin]
}
foreach pin [lsort -dictionary $bank_pins] {
  set late  [rise_arrival [get_pins $pin] max]
  set early [rise_arrival [get_pins $pin] min]
  lappend bank_times $late
  puts [format "CLOCK %-22s %8.1f ps late %8.1f ps early" $pin $late $early]
}

set top_times {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "crag_bank"} continue
  lappend top_times [rise_arrival $pin max]
}
if {![llength $bank_times] || ![llength $top_times]} {
  error "found [llength $bank_times] bank clock pins and [llength $top_times] top register clock pins"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set bank_min [tcl::mathfunc::min {*}$bank_times]
set bank_max [tcl::mathfunc::max {*}$bank_times]
set top_min  [tcl::mathfunc::min {*}$top_times]
set top_max  [tcl::mathfunc::max {*}$top_times]

puts [format "CLOCK %-22s %8.1f ps mean, %.1f to %.1f, spread %.1f ps" bank_pins \
  [mean $bank_times] $bank_min $bank_max [expr {$bank_max - $bank_min}]]
puts [format "CLOCK %-22s %8.1f ps mean, %.1f to %.1f, skew %.1f ps over %d pins" top_registers \
  [mean $top_times] $top_min $top_max [expr {$top_max - $top_min}] [llength $top_times]]
if {$internal ne ""} {
  puts [format "CLOCK %-22s %8.1f ps from the view, %.1f to %.1f" bank_internal $internal $early_value $late_value]
  puts [format "CLOCK %-22s %8.1f ps (top mean less bank pin mean and internal)" top_offset \
    [expr {[mean $top_times] - [mean $bank_times] - $internal}]]
} else {
  puts [format "CLOCK %-22s %8s" bank_internal "not in the view"]
}
