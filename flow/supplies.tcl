# ============================================================================
# supplies.tcl  Every cell's supply pins on their supply nets
# ============================================================================
# Sourced by flow/common.tcl for every stage that writes a database, and by
# flow/check_supplies.tcl on its own. Needs only a loaded database.

# Fails, naming the first pins, unless every POWER pin of every instance is
# on VDD and every GROUND pin on VSS. Returns the number of instances.
proc check_supplies {stage} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net  [$iterm getNet]
      set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend faults "$pin ($type) is on no net"
      } elseif {[$net getName] ne $want} {
        lappend faults "$pin ($type) is on [$net getName], not $want"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "$stage: $fault"
    }
    error "$stage: [llength $faults] supply pins are not on their supply net"
  }
  puts "$stage: every supply pin of $count instances is on its supply net"
  return $count
}

# Joins every instance to the supplies by the database's global connection
# rules, then checks. global_connect leaves out dont_touch cells, which the
# spare gates and their tie cells are (ODB-0383 on each), so each of those is
# freed for the connection and marked again after it.
proc join_supplies {stage} {
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
  global_connect
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  puts "$stage: [llength $freed] dont_touch cells joined to the supplies"
  check_supplies $stage
}
