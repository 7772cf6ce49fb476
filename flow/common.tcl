# ============================================================================
# common.tcl: kit, macros, parasitics and constraints for every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

if {![info exists ::env(VARIANT)] || $::env(VARIANT) eq ""} {
  set ::env(VARIANT) base
}
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set ::env(THREADS) 8
}
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit by corner
# ----------------------------------------------------------------------------

set corner_suffix(slow,cells)  slow_1p08V_125C
set corner_suffix(typ,cells)   typ_1p20V_25C
set corner_suffix(fast,cells)  fast_1p32V_m40C
set corner_suffix(slow,macros) slow_1p08V_125C
set corner_suffix(typ,macros)  typ_1p20V_25C
set corner_suffix(fast,macros) fast_1p32V_m55C

proc kit_liberty {corner} {
  global platform_dir sram_dir sram_macros corner_suffix
  if {![info exists corner_suffix($corner,cells)]} {
    error "unknown corner '$corner' (slow, typ or fast)"
  }
  set files [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner,cells).lib]
  foreach macro $sram_macros {
    lappend files $sram_dir/lib/${macro}_$corner_suffix($corner,macros).lib
  }
  return $files
}

proc kit_lefs {} {
  global platform_dir sram_dir sram_macros
  set files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  foreach macro $sram_macros {
    lappend files $sram_dir/lef/$macro.lef
  }
  return $files
}

# One corner is read plainly. Several corners (e.g. read_kit {slow fast}) are
# defined as STA corners named alike, so that repair sees both.
# LEFs are skipped when a database is already loaded, since it holds them.
proc read_kit {corners} {
  set ::kit_corners $corners
  set db [ord::get_db]
  if {[llength [$db getTechs]] == 0} {
    foreach lef [kit_lefs] {
      read_lef $lef
    }
  }

  if {[llength $corners] == 1} {
    foreach lib [kit_liberty $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------------

# The kit platform's estimate (setRC.tcl) gives Metal5 less than half the
# capacitance that the kit's extraction rules give it, and the long nets that
# cross the macro rows run there; run R07 missed setup by 2.5 ns on such nets
# once extracted. The estimate is fitted to the sign-off extraction instead
# (flow/fit_rc.py, values in flow/rc_estimate.tcl, fitted at the slow corner)
# and scaled to each corner by the capacitance factors of rc_cap_factor.
source flow/rc_estimate.tcl

proc set_parasitics_estimate {} {
  global rc_fit_layers rc_fit_via rc_fit_signal rc_fit_clock rc_cap_factor
  set reference [dict get $rc_cap_factor slow]
  foreach corner $::kit_corners {
    set scale [expr {[dict get $rc_cap_factor $corner] / $reference}]
    set flag {}
    if {[llength $::kit_corners] > 1} {
      set flag [list -corner $corner]
    }
    dict for {layer rc} $rc_fit_layers {
      lassign $rc r c
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale * $::rc_grt_cap_factor}] {*}$flag
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance $rc_fit_via {*}$flag
    }
    lassign $rc_fit_signal r c
    set_wire_rc -signal -resistance $r -capacitance [expr {$c * $scale}] {*}$flag
    lassign $rc_fit_clock r c
    set_wire_rc -clock -resistance $r -capacitance [expr {$c * $scale}] {*}$flag
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Fail the stage on any warning or error while the SDC is read. A pattern that
# matches nothing is only a warning in OpenSTA and would drop a constraint.
proc read_constraints {{sdc constraints/func.sdc}} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  if {![file readable $sdc]} {
    puts "\[ERROR\] constraints file $sdc not readable"
    exit 1
  }
  set failed [catch {tee -variable sdc_log -quiet [list source $sdc]} message]
  puts -nonewline $sdc_log
  if {$failed} {
    puts "\[ERROR\] reading $sdc: $message"
    exit 1
  }
  set findings [regexp -all -line -inline {^.*\[(WARNING|ERROR)[^\]]*\].*$} $sdc_log]
  if {[llength $findings] > 0} {
    puts "\[ERROR\] $sdc gave warnings or errors, stage stopped"
    exit 1
  }
  puts "read_constraints: $sdc clean (clock_tree_built $::clock_tree_built)"
}

# ----------------------------------------------------------------------------
# Congestion report of incremental global routes
# ----------------------------------------------------------------------------

# The incremental global routes inside repair_design and repair_timing write
# a congestion report when they overflow. With no report file given before
# them, OpenROAD wrote those reports into the working tree under names read
# from unset memory (ceded, stage 5_3 of run R23). A stage that repairs on
# global-route wires names the file first; the name is kept in a global
# variable, so that the string stays alive for the whole session.
proc name_incremental_congestion_report {path} {
  set ::incremental_congestion_report $path
  grt::set_congestion_report_file $::incremental_congestion_report
}
