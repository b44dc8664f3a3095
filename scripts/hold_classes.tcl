source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {HOLD_CLASSES_ODB HOLD_CLASSES_SDC HOLD_CLASSES_OUT} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 980 "$name is not set"
  }
}
foreach name {HOLD_CLASSES_ODB HOLD_CLASSES_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 981 "$name: no file $::env($name)"
  }
}
set margin [expr {[env_var_exists_and_non_empty HOLD_CLASSES_MARGIN] ? $::env(HOLD_CLASSES_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set remove [expr {[env_var_exists_and_non_empty HOLD_CLASSES_REMOVE] && $::env(HOLD_CLASSES_REMOVE)}]
set out $::env(HOLD_CLASSES_OUT)
file mkdir $out

# timing as the flow's repair after the tree sees it
read_db $::env(HOLD_CLASSES_ODB)
if {[lsort [get_scenes]] ne {fast slow}} {
  utl::error FLW 982 "the scenes are [get_scenes], not the flow's slow and fast"
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_CLASSES_SDC)
source $::env(SET_RC_TCL)
source $::env(FLOW_COMMON)/pre_cts.tcl
if {![llength [all_clocks]]} {
  utl::error FLW 983 "the constraints create no clock"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold buffers by the resizer's names
set hold_buffers {}
foreach inst [get_cells *] {
  if {![regexp {(^|/)hold\d+$} [get_full_name $inst]]} {
    continue
  }
  if {[llength [get_pins -of_objects $inst -filter "direction == input"]] != 1} {
    utl::error FLW 984 "[get_full_name $inst] ([get_property $inst ref_name]) is named as a hold buffer but is no buffer"
  }
  lappend hold_buffers $inst
}
set names [open $out/hold_buffers.txt w]
foreach inst $hold_buffers {
  puts $names [get_full_name $inst]
}
close $names
utl::info FLW 985 "[llength $hold_buffers] hold buffers"

# Given no instance that it can find, remove_buffers removes every buffer of the design, so the
# list goes in as separate arguments, an empty one stops here, and the count is checked after.
if {$remove} {
  if {![llength $hold_buffers]} {
    utl::error FLW 986 "no hold buffers to remove"
  }
  set before [llength [get_cells *]]
  remove_buffers {*}$hold_buffers
  set removed [expr {$before - [llength [get_cells *]]}]
  if {$removed != [llength $hold_buffers]} {
    utl::error FLW 987 "$removed cells removed for [llength $hold_buffers] hold buffers"
  }
  set hold_buffers {}
  estimate_parasitics -placement
}

# kind of a path's first or last pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $cell] ? "sram" : "partition"}]
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    switch -- $name {
      SI {return scan_in}
      SE {return scan_enable}
      D {return data}
      default {return register}
    }
  }
  return "$cell/$name"
}

# A path's pins run back from its end through the launch clock's tree to the clock port, so its
# start is the first port, or clock pin of a register or macro, on the way back from the end.
proc path_start {path_end} {
  set end [[$path_end vertex] pin]
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] ne $end} {
    set pins [lreverse $pins]
  }
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      return $pin
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[get_property $pin direction] eq "input" && ([$master isSequential] || [$master isBlock])} {
      return $pin
    }
  }
  utl::error FLW 995 "no start found on the path to [get_full_name $end]"
}

# early arrival of the clock at a register's or macro's clock pin in one scene
proc early_clock_arrival {pin scene} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> tag_scene] && $tag_scene eq $scene} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $arrival < $found} {
        set found $arrival
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 996 "no clock arrival at [get_full_name $pin] at $scene"
  }
  return $found
}

proc path_class {start end} {
  if {$end eq "partition"} {
    return lanes
  }
  if {$end eq "sram" || $start eq "sram"} {
    return srams
  }
  if {$start eq "port" && $end in {data scan_in scan_enable clock_gate}} {
    return ports
  }
  if {$start eq "register" && $end eq "scan_in"} {
    return scan
  }
  if {$start eq "register" && $end in {data clock_gate}} {
    return function
  }
  return other
}

set classes {scan ports lanes srams function other}
set scenes {slow fast}
foreach scene $scenes {
  if {![llength [find_timing_paths -path_delay min -scene $scene -group_path_count 1]]} {
    utl::error FLW 993 "no hold check at $scene"
  }
}

# Worst hold path of each endpoint at each scene: its slack, start and class. Path ends lose
# their paths at the next query that updates timing, so each is read at once.
proc read_ends {path_ends scene} {
  global endpoints end_pins
  foreach path_end $path_ends {
    set end [[$path_end vertex] pin]
    set start [path_start $path_end]
    set name [get_full_name $end]
    set slack [sta::time_sta_ui [$path_end slack]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set hold [sta::time_sta_ui [$path_end margin]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    if {[$start is_top_level_port]} {
      set launch [sta::time_sta_ui [[[$path_end path] start_path] arrival]]
    } else {
      set launch [early_clock_arrival $start $scene]
    }
    dict set end_pins $name $end
    dict set endpoints $name $scene [list $slack [get_full_name $start] [pin_kind $start] [pin_kind $end] \
      [expr {$required - $hold - $launch}] [expr {$arrival - $launch}] $hold]
  }
}

proc worst_paths {scene args} {
  return [find_timing_paths -path_delay min -scene $scene -group_path_count 10000000 \
    -endpoint_path_count 1 {*}$args]
}

# each endpoint's slack at the scene that was not read yet
proc complete_ends {} {
  global endpoints end_pins scenes
  foreach scene $scenes {
    set missing {}
    dict for {name entry} $endpoints {
      if {![dict exists $entry $scene]} {
        lappend missing [dict get $end_pins $name]
      }
    }
    if {[llength $missing]} {
      read_ends [worst_paths $scene -to $missing] $scene
    }
  }
  dict for {name entry} $endpoints {
    foreach scene $scenes {
      if {![dict exists $entry $scene]} {
        utl::error FLW 988 "$name has no hold path at $scene"
      }
    }
  }
}

# class of an endpoint: that of its worst path over both scenes
proc endpoint_class {name} {
  global endpoints scenes
  set worst ""
  foreach scene $scenes {
    set entry [dict get $endpoints $name $scene]
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
      set worst $entry
    }
  }
  lassign $worst slack start start_kind end_kind skew data hold
  return [list [path_class $start_kind $end_kind] "$start_kind>$end_kind" $start $skew $data $hold]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc format_slack {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set report [open $out/hold_classes.rpt w]
puts $report "database    $::env(HOLD_CLASSES_ODB)"
puts $report "constraints $::env(HOLD_CLASSES_SDC)"
puts $report "placement parasitics, propagated clocks, hold margin $margin ps[expr {$remove ? ", hold buffers removed" : ""}]"

# endpoints under the margin
set endpoints [dict create]
set end_pins [dict create]
foreach scene $scenes {
  read_ends [worst_paths $scene -slack_max $margin] $scene
}
foreach name [dict keys $endpoints] {
  set under 0
  dict for {scene entry} [dict get $endpoints $name] {
    if {[lindex $entry 0] < $margin} {
      set under 1
    }
  }
  if {!$under} {
    dict unset endpoints $name
  }
}
complete_ends

set tally [dict create]
set kinds [dict create]
set table [open $out/endpoints.tsv w]
puts $table "endpoint\tclass\tkinds\tstartpoint\tslack_slow_ps\tslack_fast_ps\tskew_ps\tdata_ps\thold_ps"
dict for {name entry} $endpoints {
  lassign [endpoint_class $name] class kind start skew data hold
  set slow [lindex [dict get $entry slow] 0]
  set fast [lindex [dict get $entry fast] 0]
  dict incr kinds [list $class $kind]
  dict lappend tally $class [list $slow $fast $name $skew $data $hold]
  puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $class $kind $start $slow $fast $skew $data $hold]
}
close $table

# The last three columns are medians over the class, each endpoint at its worse scene, and the
# slack is data less skew less hold. Skew is the capture clock's late arrival with uncertainty and
# less CRPR, against the launch clock's early arrival (for a port, its input delay's time). Data
# runs from that launch time, clock-to-output included, and hold is the library's.
puts $report ""
puts $report "endpoints under $margin ps at SS or FF, by the class of their worst path"
puts $report [format "%-10s %9s %8s %10s %10s %8s %8s %8s" class endpoints "below 0" "worst SS" "worst FF" skew data hold]
set total 0
set worst_ends [dict create]
foreach class $classes {
  set count 0
  set violated 0
  set worst {"" ""}
  set medians {"" "" ""}
  if {[dict exists $tally $class]} {
    set members [dict get $tally $class]
    set count [llength $members]
    foreach member $members {
      if {min([lindex $member 0], [lindex $member 1]) < 0} {
        incr violated
      }
    }
    foreach index {0 1} {
      set first [lindex [lsort -real -index $index $members] 0]
      lset worst $index [lindex $first $index]
      dict set worst_ends $class [lindex $scenes $index] [lindex $first 2]
    }
    foreach index {3 4 5} {
      lset medians [expr {$index - 3}] [median [lmap member $members {lindex $member $index}]]
    }
  }
  incr total $count
  puts $report [format "%-10s %9d %8d %10s %10s %8s %8s %8s" $class $count $violated [format_slack [lindex $worst 0]] \
    [format_slack [lindex $worst 1]] {*}[lmap value $medians {format_slack $value}]]
}
puts $report [format "%-10s %9d" total $total]
if {$total != [dict size $endpoints]} {
  utl::error FLW 989 "$total endpoints classed of [dict size $endpoints]"
}
puts $report ""
puts $report "start and end kinds"
foreach key [lsort [dict keys $kinds]] {
  puts $report [format "%-10s %-28s %6d" {*}$key [dict get $kinds $key]]
}
utl::info FLW 990 "[dict size $endpoints] endpoints under $margin ps"

# Each hold buffer serves the endpoints of its fanout and carries the paths of its fanin. Its
# class is that of the start and end kinds that it joins, and where it joins several classes,
# that of its worst path.
if {[llength $hold_buffers]} {
  set earlier {}
  if {[env_var_exists_and_non_empty HOLD_CLASSES_EARLIER]} {
    set file [open $::env(HOLD_CLASSES_EARLIER)]
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        dict set earlier $line 1
      }
    }
    close $file
  }
  set buffer_entries {}
  set served [dict create]
  set pairs [open $out/buffer_endpoints.tsv w]
  puts $pairs "buffer\tendpoint"
  foreach inst $hold_buffers {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set starts [dict create]
    foreach pin [sta::get_fanin -to $input -flat -startpoints_only] {
      dict set starts [pin_kind $pin] 1
    }
    set ends {}
    set end_kinds [dict create]
    foreach pin [sta::get_fanout -from $output -flat -endpoints_only] {
      dict set end_kinds [pin_kind $pin] 1
      lappend ends [get_full_name $pin]
      dict set served [get_full_name $pin] $pin
      puts $pairs "[get_full_name $inst]\t[get_full_name $pin]"
    }
    if {![llength $ends]} {
      utl::error FLW 991 "hold buffer [get_full_name $inst] reaches no endpoint"
    }
    set joined [dict create]
    foreach start [dict keys $starts] {
      foreach end [dict keys $end_kinds] {
        dict set joined [path_class $start $end] 1
      }
    }
    lappend buffer_entries [list $inst [dict keys $joined] [dict keys $starts] [dict keys $end_kinds] $ends]
  }
  close $pairs

  # slack after repair of every endpoint that a hold buffer serves
  set endpoints [dict create]
  foreach scene $scenes {
    read_ends [worst_paths $scene -to [dict values $served]] $scene
  }
  complete_ends

  set buffer_tally [dict create]
  set table [open $out/buffers.tsv w]
  puts $table "buffer\tclass\tjoined\tstart_kinds\tend_kinds\tendpoints\tnew"
  foreach entry $buffer_entries {
    lassign $entry inst joined start_kinds end_kinds ends
    set name [get_full_name $inst]
    if {[llength $joined] == 1} {
      set class [lindex $joined 0]
    } else {
      set class ""
      set output [get_pins -of_objects $inst -filter "direction == output"]
      foreach scene $scenes {
        set path_end [lindex [worst_paths $scene -through $output -sort_by_slack] 0]
        if {$path_end eq ""} {
          utl::error FLW 994 "no hold path through $name at $scene"
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$class eq "" || $slack < $worst_slack} {
          set class [path_class [pin_kind [path_start $path_end]] [pin_kind [[$path_end vertex] pin]]]
          set worst_slack $slack
        }
      }
    }
    set new [expr {![dict exists $earlier $name]}]
    dict lappend buffer_tally $class [list $new $ends]
    puts $table [join [list $name $class [join $joined ,] [join $start_kinds ,] [join $end_kinds ,] [llength $ends] $new] \t]
  }
  close $table

  puts $report ""
  puts $report "hold buffers by the class of the paths they carry, endpoints they serve and their slack now"
  set heading [format "%-10s %8s %10s %12s %12s" class buffers endpoints "worst SS" "worst FF"]
  if {[dict size $earlier]} {
    append heading [format " %8s" "new"]
  }
  puts $report $heading
  set total 0
  foreach class $classes {
    set count 0
    set fresh 0
    set reached [dict create]
    if {[dict exists $buffer_tally $class]} {
      foreach item [dict get $buffer_tally $class] {
        lassign $item new ends
        incr count
        incr fresh $new
        foreach end $ends {
          dict set reached $end 1
        }
      }
    }
    set worst {"" ""}
    foreach end [dict keys $reached] {
      foreach scene $scenes index {0 1} {
        set slack [lindex [dict get $endpoints $end $scene] 0]
        if {[lindex $worst $index] eq "" || $slack < [lindex $worst $index]} {
          lset worst $index $slack
        }
      }
    }
    incr total $count
    set line [format "%-10s %8d %10d %12s %12s" $class $count [dict size $reached] \
      [format_slack [lindex $worst 0]] [format_slack [lindex $worst 1]]]
    if {[dict size $earlier]} {
      append line [format " %8d" $fresh]
    }
    puts $report $line
  }
  puts $report [format "%-10s %8d" total $total]
  if {$total != [llength $hold_buffers]} {
    utl::error FLW 992 "$total hold buffers classed of [llength $hold_buffers]"
  }
  puts $report ""
  puts $report "buffers that join several classes"
  set mixed [dict create]
  foreach entry $buffer_entries {
    if {[llength [lindex $entry 1]] > 1} {
      dict incr mixed [join [lsort [lindex $entry 1]] ,]
    }
  }
  dict for {key count} $mixed {
    puts $report [format "%-32s %6d" $key $count]
  }
}
close $report

# worst path of each class at each scene, for reading
set paths $out/hold_paths.rpt
file delete $paths
dict for {class entry} $worst_ends {
  dict for {scene name} $entry {
    sta::redirect_file_append_begin $paths
    puts "class $class, worst at $scene"
    report_checks -path_delay min -scenes $scene -to [dict get $end_pins $name] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}

set file [open $out/hold_classes.rpt]
puts [read $file]
close $file
