# --------------------------------------------------------------
# flat_timing.tcl   Flat timing, clock skew and insertion
# --------------------------------------------------------------
set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "CHECK %-22s %s  %s" $rule [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

# Messages of a command that must read cleanly, printed and counted
proc quiet {rule command} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $text]
  if {$error || $warnings} { puts $text }
  if {$error} {
    verdict $rule 0 $message
    finish
  }
  return $warnings
}

# ==============================================================
# Inputs
# ==============================================================
set corner $::env(FLAT_CORNER)
set roles  {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
  verdict inputs 0 "corner $corner is none of [dict keys $roles]"
  finish
}
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]

set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)] {
  if {![file isfile $file]} { lappend missing $file }
}
verdict inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "$corner, both netlists and parasitics"}]
if {[llength $missing]} { finish }

# ==============================================================
# Netlists
# ==============================================================
# The kit's SIMPLE libraries give a few timing groups on output
# ports (STA-1212), which the reader drops. Every other message
# counts.
set warnings 0
foreach lib $::env(FLAT_LIBS) {
  sta::redirect_string_begin
  set error [catch {read_liberty $lib} message]
  set text [sta::redirect_string_end]
  set other [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)(?! 1212:)}]
  if {$error} { lappend other $message }
  if {[llength $other]} { puts [join $other \n] }
  incr warnings [llength $other]
}
verdict libraries [expr {$warnings == 0}] "[llength $::env(FLAT_LIBS)] files, $warnings messages"
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  verdict inputs 0 "time unit of the libraries is not 1 ps"
  finish
}

set warnings [quiet link "read_verilog $::env(FLAT_BANK_NETLIST)"]
incr warnings [quiet link "read_verilog $::env(FLAT_TOP_NETLIST)"]
incr warnings [quiet link "link_design crag_tpf"]

set banks {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "crag_bank"} { lappend banks [get_full_name $inst] }
}
set banks [lsort $banks]
set expected [lmap index {0 1 2 3 4 5 6 7} { string cat u_bank $index }]
verdict link [expr {$warnings == 0 && $banks eq $expected}] "$warnings warnings, bank copies: $banks"

if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# ==============================================================
# Parasitics
# ==============================================================
# The top's nets end at the bank pins, and each copy's own nets are
# read from the bank's file under its instance path. Reading the
# top's file alone again leaves the nets across the boundary half
# annotated, so every file is read each time.
proc read_parasitics {} {
  global banks
  set warnings [quiet parasitics "read_spef $::env(FLAT_TOP_SPEF)"]
  foreach bank $banks {
    incr warnings [quiet parasitics "read_spef -path $bank $::env(FLAT_BANK_SPEF)"]
  }
  return $warnings
}

set warnings [read_parasitics]
verdict parasitics [expr {$warnings == 0}] "$warnings warnings over the top and [llength $banks] bank copies"

# ==============================================================
# Constraints
# ==============================================================
# The clocks are built, so the budgets count from the mean register
# clock of both levels; the port budget check below reads the top's
# port paths from the top's own registers as well.
set ::clock_tree_built 1
set warnings [quiet sdc "read_sdc constraints/crag_tpf/func.sdc"]
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only. The bank's own constraints
# scale their delays and their setup and hold checks by corner, and
# the flat run takes both tables from there so that both levels time
# them alike.
set handle [open constraints/crag_bank/ports.sdc]
set bank_sdc [read $handle]
close $handle
foreach name {sram_derate sram_check} {
  if {![regexp -line [format {set %s +\[dict get +\{(.*)\} +\$corner_role\]} $name] $bank_sdc -> table]} {
    verdict sdc 0 "no table $name in the bank's port constraints"
    finish
  }
  dict set sram_tables $name [dict get $table $::env(SIGNOFF_ROLE)]
}
lassign [dict get $sram_tables sram_derate] early late
lassign [dict get $sram_tables sram_check] hold setup
foreach sram {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early $early -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  $late  -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early $hold  -cell_check [get_lib_cells */$sram]
  set_timing_derate -late  $setup -cell_check [get_lib_cells */$sram]
}
verdict sdc [expr {$warnings == 0}] "$warnings warnings, SRAM derate $early and $late, checks $hold (hold) and $setup (setup)"

if {[info exists ::env(FLAT_SDC_EDIT)] && $::env(FLAT_SDC_EDIT) ne ""} {
  source $::env(FLAT_SDC_EDIT)
}

# Loads that the SDC sets are timed right only once the parasitics
# are read again.
if {[read_parasitics]} {
  verdict parasitics 0 "warnings on reading the parasitics again"
}

# ==============================================================
# Annotation
# ==============================================================
# Every loaded net must be annotated, wholly. A driver whose net has
# no load is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split [string trim $annotation] \n]
set heads [lsearch -all -regexp $lines {^Found \d+ (partially )?unannotated drivers\.$}]
if {[llength $heads] != 2} {
  puts $annotation
  verdict annotation 0 "report_parasitic_annotation not understood"
  finish
}

proc loaded {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    # OpenSTA gives no net of a port (-of_objects takes pins): a
    # port's net bears its name in the flow's netlist. A name that
    # is neither counts as loaded, so that it fails the check.
    if {[get_ports -quiet $name] eq ""} { return 1 }
    set net [get_nets -quiet $name]
    if {$net eq ""} { return 1 }
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return 1 }
  }
  return 0
}

# Drivers are listed one space in, and a partly annotated driver's
# loads without parasitics two spaces in.
set unannotated {}
set unloaded 0
foreach line $lines {
  if {[string match Found* $line] || [regexp {^  +\S} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    verdict annotation 0 "line not understood: $line"
    continue
  }
  if {[loaded $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set found [tcl::mathop::+ {*}[lmap head $heads { lindex [lindex $lines $head] 1 }]]
if {$found != [llength $unannotated] + $unloaded} {
  verdict annotation 0 "$found drivers reported, [expr {[llength $unannotated] + $unloaded}] listed"
}
foreach name [lrange $unannotated 0 19] { puts "unannotated $name" }
puts "FIGURE flat_unannotated_nets_$corner [llength $unannotated]"
verdict annotation [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] loaded nets without full parasitics, $unloaded drivers without a load"

# ==============================================================
# Slack
# ==============================================================
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
puts [format "FIGURE flat_setup_wns_%s_ps %.1f" $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_%s_ps %.1f" $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_%s_ps %.1f" $corner $hold_wns]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
verdict setup [expr {$setup_wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict hold  [expr {$hold_wns >= 0.0}]  [format "WNS %.1f ps" $hold_wns]

# ==============================================================
# Top port budgets at the port registers' reference
# ==============================================================
# The SDC counts the top's port budgets from the register nearest the
# mean clock of the registers loaded: here those of both levels, and
# the banks' lie later. The integration notes (section Port budgets)
# and sign-off count them from the top's own registers. Every top port
# path is read again from the top register nearest their mean, as
# at_mean_arrival ranks them, and must meet its budget at both
# references: an input path's setup is least at the later one and its
# hold at the earlier, an output path's the other way round. Paths
# without a clock at the port (rst_n) keep their slack.
proc rising_arrival {pin} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk] || [dict size [dict get $rising clk]] != 1} { return "" }
  return [sta::time_sta_ui [lindex [dict get $rising clk] 1]]
}

set chosen [array names ::clock_arrival::chosen clk,*]
set port_faults {}
if {[llength $chosen] != 1} {
  lappend port_faults "[llength $chosen] reference registers chosen for clk"
} else {
  set flat_reference $::clock_arrival::chosen([lindex $chosen 0])
  set flat_arrival [rising_arrival $flat_reference]
  set top_times {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    if {[regexp {^u_bank\d+/} [sta::get_full_name $pin]]} continue
    set time [rising_arrival $pin]
    if {$time ne ""} { lappend top_times [list [sta::get_full_name $pin] $time] }
  }
  if {$flat_arrival eq "" || [llength $top_times] == 0} {
    lappend port_faults "no rising clock arrival at the reference or at the top's registers"
  }
}
if {[llength $port_faults] == 0} {
  set top_mean [expr {[tcl::mathop::+ {*}[lmap item $top_times { lindex $item 1 }]] / [llength $top_times]}]
  set ranked [lmap item $top_times { list [expr {abs([lindex $item 1] - $top_mean)}] [lindex $item 0] [lindex $item 1] }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] -> top_reference top_arrival
  set offset [expr {$top_arrival - $flat_arrival}]
  puts [format "FIGURE flat_port_reference_offset_%s_ps %.1f" $corner $offset]
  puts [format "PORTREF flat %s %.1f ps, top %s %.1f ps (top registers' mean %.1f ps)" \
    [sta::get_full_name $flat_reference] $flat_arrival $top_reference $top_arrival $top_mean]
  set worst [dict create max {} min {}]
  foreach delay {max min} {
    set sign [expr {$delay eq "max" ? -1 : 1}]
    # Each search frees the paths of the one before, so each is read
    # at once.
    foreach search [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
      foreach path [find_timing_paths -path_delay $delay {*}$search -group_path_count 50 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set from [expr {[[get_property $path startpoint] is_top_level_port] && [get_property $path startpoint_clock] ne ""}]
        set to   [expr {[[get_property $path endpoint] is_top_level_port] && [get_property $path endpoint_clock] ne ""}]
        set read [expr {$slack + ($from ? $sign * $offset : 0) - ($to ? $sign * $offset : 0)}]
        set label "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        if {[dict get $worst $delay] eq "" || $read < [lindex [dict get $worst $delay] 0]} {
          dict set worst $delay [list $read $slack $label]
        }
      }
    }
  }
  foreach delay {max min} check {setup hold} {
    if {[dict get $worst $delay] eq ""} {
      lappend port_faults "no $check path at the top's ports"
      continue
    }
    lassign [dict get $worst $delay] read slack label
    puts [format "FIGURE flat_port_%s_%s_ps %.1f" $check $corner $read]
    puts [format "PORTREF %s %.1f ps at the top's reference (%.1f ps at the SDC's), %s" $check $read $slack $label]
    if {$read < 0.0} { lappend port_faults [format "%s %.1f ps on %s" $check $read $label] }
  }
}
verdict port_budgets [expr {[llength $port_faults] == 0}] \
  [expr {[llength $port_faults] ? [join $port_faults {; }] : [format "top port paths meet their budgets from %s too, %.1f ps from the SDC's reference" $top_reference $offset]}]

# ==============================================================
# SRAM checks
# ==============================================================
# The setup and hold times that the timer uses at the enable of one
# history SRAM of u_bank0, against the library's own times scaled by
# the specification's figures for this corner
source [file join [file dirname [info script]] sram_check_rules.tcl]
set sram_cells [dict create]
foreach cell [get_cells -quiet u_bank0/* -filter "ref_name == fakeram_256x128"] {
  dict set sram_cells [get_full_name $cell] $cell
}
set sram_pin {}
if {[dict size $sram_cells]} {
  set first [lindex [lsort [dict keys $sram_cells]] 0]
  set sram_pin [get_pins -quiet -of_objects [dict get $sram_cells $first] -filter "lib_pin_name == ce_in"]
}
if {$sram_pin eq ""} {
  verdict sram_check 0 "no fakeram_256x128 with a ce_in pin in u_bank0"
} else {
  set readings {}
  set faults {}
  foreach check {setup hold} {
    set figure [dict get $sram_check_figures $::env(SIGNOFF_ROLE) $check]
    set used    [sram_used_check $sram_pin $check rise]
    set library [sram_library_check $sram_pin $check rise]
    if {$used eq "" || $library eq "" || $library <= 0.0} {
      lappend faults "no $check check"
      continue
    }
    puts [format "FIGURE flat_sram_%s_%s_ps %.1f" $check $corner $used]
    lappend readings [format "%s %.1f ps, %.2f times the library's %.1f ps (specified %s)" \
      $check $used [expr {$used / $library}] $library $figure]
    if {abs($used / $library - $figure) > 0.005} { lappend faults "$check off" }
  }
  verdict sram_check [expr {[llength $faults] == 0}] \
    "[get_full_name $sram_pin]: [join [concat $readings $faults] {, }]"
}

# ==============================================================
# Bank ports
# ==============================================================
# One set of bank budgets serves all eight placements. Each copy's
# worst slack through its functional inputs and from its outputs
# shows how much of the budget each placement uses.
proc port_slack {pins delay} {
  if {[llength $pins] == 0} { return "" }
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

puts [format "PORTS %-8s %12s %12s %12s %12s" bank in_setup_ps in_hold_ps out_setup_ps out_hold_ps]
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    if {[regexp {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [lindex [split [get_full_name $pin] /] end]]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set row {}
  foreach pins [list $inputs $inputs $outputs $outputs] delay {max min max min} {
    set slack [port_slack $pins $delay]
    if {$slack eq ""} {
      verdict bank_ports 0 "no $delay path at the ports of $bank"
      set slack nan
    }
    lappend row $slack
  }
  puts [format "PORTS %-8s %12.1f %12.1f %12.1f %12.1f" $bank {*}$row]
}

# ==============================================================
# Clock skew and insertion
# ==============================================================
# Every flop and latch clock pin of both levels, and the SRAM clock
# pins, which are listed apart and judged by both limits. The derates
# are symmetric, so the midpoint of the early and the late arrival is
# the underated latency, and skew is its spread.
set sinks {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set name  [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    verdict clock_arrival 0 "no clock arrival at $name"
    continue
  }
  set sink [list $name [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : "top"}] \
    $early $late [expr {($early + $late) / 2.0}]]
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams $sink
  } else {
    lappend sinks $sink
  }
}
if {[llength $sinks] == 0} {
  verdict clock_arrival 0 "no register clock pins"
  finish
}

proc latency_row {label group} {
  set early [lmap sink $group { lindex $sink 2 }]
  set late  [lmap sink $group { lindex $sink 3 }]
  set mean  [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $group])}]
  puts [format "LATENCY %-10s %8d %8.1f %8.1f %8.1f" $label [llength $group] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

puts [format "LATENCY %-10s %8s %8s %8s %8s" partition sinks early_ps mean_ps late_ps]
foreach partition [concat top $banks] {
  set group [lsearch -all -inline -index 1 $sinks $partition]
  if {[llength $group] == 0} {
    verdict clock_arrival 0 "no register clock pins in $partition"
    continue
  }
  latency_row $partition $group
}
if {[llength $srams]} {
  latency_row srams $srams
}

set sinks    [concat $sinks $srams]
set by_mid   [lsort -real -index 4 $sinks]
set first    [lindex $by_mid 0]
set last     [lindex $by_mid end]
set skew     [expr {[lindex $last 4] - [lindex $first 4]}]
set late_max [lindex [lsort -real -index 3 $sinks] end]
set early_min [lindex [lsort -real -index 2 $sinks] 0]
puts [format "FIGURE flat_clock_skew_%s_ps %.1f" $corner $skew]
puts [format "FIGURE flat_insertion_max_%s_ps %.1f" $corner [lindex $late_max 3]]
puts [format "FIGURE flat_insertion_min_%s_ps %.1f" $corner [lindex $early_min 2]]
puts [format "FIGURE flat_clock_sinks_%s %d" $corner [llength $sinks]]

verdict clock_skew [expr {$skew <= 100.0}] [format "%.1f ps from %s to %s, limit 100 ps" \
  $skew [lindex $first 0] [lindex $last 0]]
verdict clock_insertion [expr {[lindex $late_max 3] <= 595.0}] [format "%.1f ps at %s, limit 595 ps" \
  [lindex $late_max 3] [lindex $late_max 0]]
finish
