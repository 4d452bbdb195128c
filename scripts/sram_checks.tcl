# --------------------------------------------------------------
# sram_checks.tcl   Derated SRAM setup and hold times
# --------------------------------------------------------------
source [file join [file dirname [info script]] sram_check_rules.tcl]

proc refuse {reason} {
  puts [format "CHECK %-22s FAIL  %s" sram_check $reason]
  exit 1
}

# ==============================================================
# Inputs
# ==============================================================
# One corner a session. SIGNOFF_ROLE names it, and the bank's
# constraints take their SRAM derates from it.
foreach name {SIGNOFF_ROLE CHECK_DB CHECK_LIBS CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { refuse "$name is not set" }
}
set role    $::env(SIGNOFF_ROLE)
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $role]} { refuse "SIGNOFF_ROLE $role is none of [dict keys $corners]" }
set corner [dict get $corners $role]

set missing {}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} { refuse "missing: [join $missing {, }]" }

foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty $lib} message]} { refuse "$lib: $message" }
}
if {[catch {read_db $::env(CHECK_DB)} message]} { refuse "$::env(CHECK_DB): $message" }
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { refuse "$::env(CHECK_SDC): $message" }

# ==============================================================
# Checks
# ==============================================================
# One instance of each SRAM and the lowest bit of each input class.
# Rise and fall are judged apart, and each figure is the edge whose
# factor lies farther from the specification.
set masters  {fakeram_256x64 fakeram_256x128}
set classes  {addr_in ce_in we_in wd_in}
set off      [dict create setup {} hold {}]
set missing  {}
set judged   0

foreach master $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend missing "no Liberty view of $master"
    continue
  }
  set cells [dict create]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    dict set cells [get_full_name $cell] $cell
  }
  if {[dict size $cells] == 0} {
    lappend missing "no instance of $master"
    continue
  }
  set name [lindex [lsort [dict keys $cells]] 0]

  set pins [dict create]
  foreach pin [get_pins -of_objects [dict get $cells $name]] {
    if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} [get_property $pin lib_pin_name] -> class bit]} continue
    if {$bit eq ""} { set bit 0 }
    if {![dict exists $pins $class] || $bit < [lindex [dict get $pins $class] 0]} {
      dict set pins $class [list $bit $pin]
    }
  }

  foreach class $classes {
    if {![dict exists $pins $class]} {
      lappend missing "no pin $class on $name"
      continue
    }
    set pin [lindex [dict get $pins $class] 1]
    incr judged
    foreach check {setup hold} {
      set figure [dict get $sram_check_figures $role $check]
      set worst {}
      foreach edge {rise fall} {
        set used    [sram_used_check $pin $check $edge]
        set library [sram_library_check $pin $check $edge]
        if {$used eq "" || $library eq "" || $library <= 0.0} {
          lappend missing "no $check check for a $edge at [get_full_name $pin]"
          continue
        }
        set factor [expr {$used / $library}]
        if {$worst eq "" || abs($factor - $figure) > abs([lindex $worst 1] - $figure)} {
          set worst [list $used $factor $library]
        }
      }
      if {$worst eq ""} continue
      lassign $worst used factor library
      puts [format "FIGURE sram_%s_%s_%s_%s_ps %.1f" $check $corner $master $class $used]
      puts [format "FIGURE sram_%s_factor_%s_%s_%s %.2f" $check $corner $master $class $factor]
      if {abs($factor - $figure) > 0.005} {
        dict lappend off $check [format "%s %s %.1f ps, %.2f times the library's %.1f ps" \
          $master $class $used $factor $library]
      }
    }
  }
}

# ==============================================================
# Verdict
# ==============================================================
foreach problem $missing { puts "ERROR $problem" }
set faults {}
foreach check {setup hold} {
  set pins [dict get $off $check]
  if {[llength $pins]} {
    lappend faults "$check off the specification's [dict get $sram_check_figures $role $check] times\
      at [llength $pins] of $judged pins, first [lindex $pins 0]"
  }
}
if {[llength $missing]} {
  set more [expr {[llength $missing] > 1 ? " and [expr {[llength $missing] - 1}] more" : ""}]
  lappend faults "[lindex $missing 0]$more"
}

if {[llength $faults]} {
  puts [format "CHECK %-22s FAIL  %s: %s" sram_check $corner [join $faults {; }]]
  exit 1
}
puts [format "CHECK %-22s pass  %s: setup %s and hold %s times the library's at %d pins of %d SRAMs" \
  sram_check $corner [dict get $sram_check_figures $role setup] [dict get $sram_check_figures $role hold] \
  $judged [llength $masters]]
exit 0
