# Shared flow procedures

# Write the worst setup and hold paths of a stage
proc report_stage_timing {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.txt
  puts "common: writing $file"
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}

# Fail on an endpoint or port that no constraint reaches
proc check_constrained {stage} {
  set file $::env(REPORTS_DIR)/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
    -generated_clocks > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "common: $stage has unconstrained endpoints or ports, listed in $file"
  }
  puts "common: every endpoint and port of $stage is constrained"
}

# Fail when SLVT cells pass their share of the standard cells
proc check_vt_share {limit_pct} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "common: %d standard cells, %d SLVT (%.1f%%)" $cells $slvt $share]
  if {$share > $limit_pct} {
    error [format "common: SLVT share %.1f%% is over %s%%" $share $limit_pct]
  }
}

# Fail on a macro outside the core, off the placement grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "common: $fault"
  }
  if {[llength $faults]} {
    error "common: [llength $faults] illegal macros"
  }
  puts "common: [llength $macros] macros legal"
}

# Fail on a supply pin that is on no supply net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "common: unconnected supply pins: [lrange $open 0 19]"
    error "common: [llength $open] supply pins are on no supply net"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "common: every supply pin is connected"
}

# Write the setup slack of every timed endpoint at one corner, for the stage margin table
# The count of older callers is accepted and ignored, so that no endpoint drops out of a stage's table.
proc write_endpoint_slack {stage scene {count 0}} {
  set file $::env(REPORTS_DIR)/${stage}_endpoint_slack.tsv
  sta::find_requireds

  # Take each endpoint's worst late path at the corner
  set rows {}
  set untimed 0
  foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> path_scene] || $path_scene ne $scene} {
          continue
        }
        # Leave out the infinite slack of a path that ends at no check
        set slack [$path slack]
        if {$slack < 1e-3 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
    }
    if {$worst eq ""} {
      incr untimed
    } else {
      lappend rows [list [get_full_name $pin] [expr {$worst * 1e12}]]
    }
  }

  # Write them from the worst up
  set handle [open $file w]
  puts $handle "endpoint\tslack_ps"
  foreach row [lsort -real -index 1 $rows] {
    puts $handle [format "%s\t%.1f" {*}$row]
  }
  close $handle
  puts "common: [llength $rows] endpoint slacks at $scene written to $file, $untimed endpoints untimed there"
}
