# ============================================================================
# port_guard.tcl  Port guard against another reference register
# ============================================================================

# The port delays refer to the register nearest the mean clock arrival over
# the corners that a session has loaded, and sign-off loads one corner a
# session. Registers at the same mean differ in their early and late
# arrivals, since their branches differ in derated delay and slew, so a
# session that times several corners can count a port from another register
# than sign-off, and a port path then reads up to that difference more slack
# than in sign-off. The guard of a scene is the most by which the early
# arrival of a register within the window of the scene's mean precedes the
# reference's early arrival, or its late arrival follows the reference's
# late one. Returns a dict of scene to {guard in ps, registers measured}.
proc port_guards {stage modes corners reference_pins guard_window} {
  lassign [::clock_arrival::measure clk] name pins means
  set guards {}
  foreach mode $modes {
    set reference [lindex [[dict get $reference_pins $mode] vertices] 0]
    set reference_early [::clock_arrival::edges $reference rise min]
    set reference_late  [::clock_arrival::edges $reference rise max]
    foreach corner $corners {
      set scene ${mode}_$corner
      set key [list clk $scene rise]
      if {![dict exists $means $scene]} {
        error "$stage: no mean clock arrival in $scene"
      }
      # A reference register behind a clock gate held by scan_en gets no
      # clock in shift, and nor do the port delays that refer to it: there
      # is nothing to guard.
      if {![dict exists $reference_early $key] || ![dict exists $reference_late $key]} {
        dict set guards $scene [list 0.0 0]
        continue
      }
      set mean [dict get $means $scene]
      set guard 0.0
      set count 0
      dict for {pin scene_means} $pins {
        if {![dict exists $scene_means $scene] || abs([dict get $scene_means $scene] - $mean) > $guard_window * 1e-12} {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        set early [::clock_arrival::edges $vertex rise min]
        set late  [::clock_arrival::edges $vertex rise max]
        if {![dict exists $early $key] || ![dict exists $late $key]} {
          continue
        }
        incr count
        set guard [expr {max($guard, [dict get $reference_early $key] - [dict get $early $key], \
                                     [dict get $late $key] - [dict get $reference_late $key])}]
      }
      if {!$count} {
        error "$stage: no register within $guard_window ps of the mean arrival in $scene"
      }
      dict set guards $scene [list [expr {$guard * 1e12}] $count]
    }
  }
  return $guards
}
