# ============================================================================
# views.tcl  Hand-off timing model, abstract and SDC of one mode
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set view_kind $::env(VIEW_KIND)
set source_dir $::env(VIEW_SOURCE)
set views_dir  $::env(VIEWS)
file mkdir $views_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, so each mode and corner has a session of its own.
suppress_message STA 1212

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, derated by the SDC at every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Final database and constraints
# ----------------------------------------------------------------------------
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef
set ::clock_tree_built 1

# The timing model is written from the mode's SDC without its
# set_driving_cell, which write_timing_model would count into every arc
# (about 25 ps). The SDC view keeps it, as the block was signed off with it.
set sdc_file constraints/psprx_$mode.sdc
if {$view_kind eq "liberty"} {
  set channel [open $sdc_file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $channel
  set sdc_file $views_dir/psprx_${mode}_${corner}_model.sdc
  set channel [open $sdc_file w]
  puts $channel [join $lines "\n"]
  close $channel
}
read_sdc $sdc_file
if {$view_kind eq "liberty"} {
  file delete $sdc_file
}

# set_load is timed wrongly until the parasitics are read again.
read_spef $source_dir/6_final.spef

# A case value of 1 on the SE pin of an ICGx1 stops the rising clock edge at
# its GCLK in OpenSTA, so with the shift SDC's case on scan_en no register
# behind a clock gate is timed, and most chains lose their scan arcs. The
# shift model therefore takes the case on the chain flops' SE pins only, and
# not on the spare flops, whose SE is tied low.
if {$view_kind eq "liberty" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set chain_flops {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    if {![string match spare_* [get_full_name $flop]]} {
      lappend chain_flops $flop
    }
  }
  set scan_enables [get_pins -of_objects $chain_flops -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  puts "views: shift case moved from scan_en to [llength $scan_enables] scan flop SE pins"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The notch is the hard blockage at the die's north-east corner. Returns the
# notch's south-west corner and the die's width and height, in um.
proc notch_corner {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  if {$notch eq ""} {
    error "views: no notch blockage at the north-east corner"
  }
  return [list {*}$notch [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
if {$view_kind eq "liberty"} {
  set model psprx_${mode}_$corner
  write_timing_model -library_name $model -cell_name psprx $views_dir/$model.lib

  # write_timing_model gives the sum of the cells' areas, and the supplies as
  # signal inputs. The model takes the area of the L (the notch belongs to
  # the parent), and VDD and VSS become power and ground pins at the
  # corner's voltage.
  lassign [notch_corner] notch_x notch_y width height
  set area [format %.3f [expr {$width * $notch_y + $notch_x * ($height - $notch_y)}]]
  set channel [open $views_dir/$model.lib]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: no nom_voltage in $model.lib"
  }
  set edits 0
  incr edits [regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+;)} $text \
    "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
  incr edits [regsub {(\n    area : )[0-9.]+} $text "\\1$area;" text]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    incr edits [regsub "\n    pin\\(\"$supply\"\\) \\{\n\[^\}\]*\\}" $text \
      "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
  }
  if {$edits != 4} {
    error "views: $edits of 4 edits made to $model.lib"
  }
  set channel [open $views_dir/$model.lib w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $model.lib area $area um2 (the L), VDD and VSS as supply pins at $voltage V"

  # Register clock arrival as the port budgets count it, midway between
  # early and late, SRAMs and clock gates left out
  lassign [::clock_arrival::measure clk] name registers means
  set arrivals [lmap {pin corners} $registers {expr {[lindex $corners 1] * 1e12}}]
  set mean [expr {[lindex $means 1] * 1e12}]
  set channel [open $views_dir/${model}_clock.txt w]
  puts $channel [format "%s %s  clk register arrival: mean %.1f ps, min %.1f ps, max %.1f ps over %d registers (%s)" \
    $mode $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $source_dir]
  close $channel
  puts [format "views: %s %s clock arrival mean %.1f ps" $mode $corner $mean]
} else {
  write_sdc -no_timestamp $views_dir/psprx_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/psprx_full.lef

    # The abstract obstructs each occupied layer over the whole die, notch
    # included. The notch belongs to the parent, so every such obstruction
    # is cut back to the L: the strip below the notch and the part west of
    # it.
    lassign [notch_corner] notch_x notch_y width height

    set channel [open $views_dir/psprx_full.lef]
    set text [read $channel]
    close $channel
    set lines {}
    set in_obs 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      }
      if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$x1 > $notch_x && $y1 > $notch_y} {
          if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} {
            error "views: obstruction $x0 $y0 $x1 $y1 reaches into the notch"
          }
          lappend lines "${indent}RECT  0 0 $width $notch_y ;"
          lappend lines "${indent}RECT  0 $notch_y $notch_x $height ;"
          continue
        }
      }
      lappend lines $line
    }
    set channel [open $views_dir/psprx.lef w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file delete $views_dir/psprx_full.lef
    puts "views: abstract obstructions cut back to the L, notch from ($notch_x, $notch_y)"
  }
}
