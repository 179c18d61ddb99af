# Metal-only routing of the changed nets of a spare-cell edit on release 1.3's final database
#
#   ECO_ROUTE_ODB=edited.odb ECO_ROUTE_NETS=changed.txt ECO_ROUTE_REFERENCE=6_final.def \
#   ECO_ROUTE_OUT=dir/6_final.odb ECO_ROUTE_WORK=dir \
#     openroad -exit -no_splash -threads 6 flow/eco_route.tcl
#
# The router moves routed neighbours whatever their wire type or dont_touch. The changed nets are therefore
# routed in a scratch session read from DEF, in which every other net is special with its shapes as special
# wires, and only their new routes go back into the edited database.

proc eco_fail {message} {
  puts "ECO ROUTE FAIL $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
  return $::env($name)
}

proc read_names {file} {
  if {![file exists $file]} {
    eco_fail "no list of changed nets $file"
  }
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $stream
  return $names
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set work [file normalize [need_env ECO_ROUTE_WORK]]
set threads [ord::thread_count]
# The top routing layer of the changed nets (ECO_ROUTE_TOP_LAYER): M5 for a metal-only edit, whose upper masks
# stay as released; the post-route hold fix (flow/hold_fix.tcl) takes the main routing's M7.
set top_layer [expr {[info exists ::env(ECO_ROUTE_TOP_LAYER)] && $::env(ECO_ROUTE_TOP_LAYER) ne "" ?
  $::env(ECO_ROUTE_TOP_LAYER) : "M5"}]
# ECO_ROUTE_GDS=0 writes no GDS, where the flow's finish stage streams the result
set stream_gds [expr {![info exists ::env(ECO_ROUTE_GDS)] || $::env(ECO_ROUTE_GDS) ne "0"}]

# Scratch routing session
if {[info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "route"} {
  foreach library [split [need_env ECO_ROUTE_LEFS] ,] {
    read_lef $library
  }
  read_def $work/input.def
  set block [ord::get_db_block]
  set changed [read_names $work/changed.txt]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Held nets as special wires
  # Each shape of a held net becomes a special box of its own. Boxes get a shape type other than NONE, because
  # the router extends a special box of type NONE by half its width at both ends.
  set start [clock seconds]
  set held 0
  set boxes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y COREWIRE
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
              COREWIRE
          }
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "ECO route: $held held nets made special, $boxes shapes, [expr {[clock seconds] - $start}] s"

  # Blockages where an earlier attempt left checker markers (ECO_ROUTE_BLOCKAGES: layer and box in um a line), so
  # that the new wires keep off the held shapes there
  if {[info exists ::env(ECO_ROUTE_BLOCKAGES)] && [file exists $::env(ECO_ROUTE_BLOCKAGES)]} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $::env(ECO_ROUTE_BLOCKAGES)]
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign $line layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL" || [llength $line] != 5} {
        eco_fail "blockage '$line' not understood"
      }
      odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      puts "ECO route: blockage on $layer_name at $x0 $y0 $x1 $y1"
    }
    close $stream
  }

  set_routing_layers -signal M2-$top_layer
  global_route -verbose -congestion_report_file $work/congestion.rpt
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 20 -verbose 1
  write_def $work/routed.def
  puts "ECO ROUTE ROUTED"
  exit 0
}

# Checking session
# The router's checker runs on one database box by box. Over the whole die it was killed at 42 GB, unfinished.
if {[info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "check"} {
  read_db [need_env ECO_ROUTE_CHECK_DB]
  set prefix [need_env ECO_ROUTE_CHECK_PREFIX]
  set index 0
  foreach box [split [need_env ECO_ROUTE_BOXES] ";"] {
    drt::check_drc -box [split $box ,] -output_file $work/${prefix}_$index.rpt
    incr index
  }
  puts "ECO ROUTE CHECKED $index boxes"
  exit 0
}

# Edited database and its changed nets
set in [file normalize [need_env ECO_ROUTE_ODB]]
set out [file normalize [need_env ECO_ROUTE_OUT]]
set reference [file normalize [need_env ECO_ROUTE_REFERENCE]]
foreach file [list $in $reference] {
  if {![file exists $file]} {
    eco_fail "no file $file"
  }
}
file mkdir $work [file dirname $out]
set changed [read_names [need_env ECO_ROUTE_NETS]]
if {![llength $changed]} {
  eco_fail "the list of changed nets is empty"
}
set start [clock seconds]
read_db $in
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Old wires of the changed nets
# A changed net loses all its wires, so old wires above the top layer would change the upper masks.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set upper {}
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "  $name: not in the database"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_fail "changed net $name is a special or supply net"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    eco_fail "changed net $name has the non-default rule [[$net getNonDefaultRule] getName], which the stage does not route"
  }
  set layers {}
  if {[$net getWire] ne "NULL"} {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        dict incr layers [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend upper "$name on [$layer getName]"
        }
      }
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1} {
    lappend routed $name
  }
  puts "  $name: $pins pins, old wire shapes by layer: [expr {[dict size $layers] ? $layers : {none}}]"
}
if {[llength $upper]} {
  eco_fail "changed nets have old wires above $top_layer, which the routing would remove: [join [lsort -unique $upper] {, }]"
}

# A net outside the list that has pins to join and no wire was left out of the list, since every net of the
# release with two pins or more is routed.
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getName] ni $changed &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  eco_fail "nets outside the list have pins and no wire: [join [lrange $open_nets 0 9] {, }]"
}

set stream [open $work/changed.txt w]
puts $stream [join $changed "\n"]
close $stream
write_def $work/input.def

# Routing in the scratch session
set libraries [list $platform/lef/[$tech getName].lef]
foreach library [[ord::get_db] getLibs] {
  lappend libraries $platform/lef/[$library getName].lef
}
foreach library $libraries {
  if {![file exists $library]} {
    eco_fail "no LEF $library for the scratch session"
  }
}
file delete $work/routed.def $work/route_drc.rpt
if {[catch {exec env ECO_ROUTE_STEP=route ECO_ROUTE_WORK=$work ECO_ROUTE_LEFS=[join $libraries ,] \
      openroad -exit -no_splash -threads $threads $script > $work/route.log 2>@1}] ||
    ![file exists $work/routed.def]} {
  eco_fail "routing in the scratch session did not finish ($work/route.log)"
}

# Router markers
if {![file exists $work/route_drc.rpt]} {
  eco_fail "no router report $work/route_drc.rpt"
}
set stream [open $work/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO route: $markers router markers"
if {$markers > 0} {
  eco_fail "the router leaves $markers markers ($work/route_drc.rpt)"
}

# New routes into the edited database
# The subset of DEF that the writer uses for routes of signal nets: paths with points, vias and patches.
# Anything else stops the stage rather than being dropped.
set stream [open $work/routed.def]
set text [read $stream]
close $stream
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first < 0 || $last < 0} {
  eco_fail "no NETS section in $work/routed.def"
}
set routes {}
foreach statement [split [string range $text $first $last] ";"] {
  set tokens [regexp -all -inline {\S+} $statement]
  set at [lsearch -exact $tokens -]
  if {$at < 0} continue
  set name [lindex $tokens $at+1]
  set at [lsearch -exact $tokens ROUTED]
  if {$at >= 0} {
    dict set routes $name [lrange $tokens $at+1 end]
  }
}
unset text

foreach name $routed {
  if {![dict exists $routes $name]} {
    eco_fail "changed net $name has no route in $work/routed.def"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $routes $name]} continue
  set tokens [dict get $routes $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set i 0
  set x ""
  set y ""
  set path_start 1
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$path_start} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        eco_fail "route of $name not understood at '$token'"
      }
      $encoder newPath $layer ROUTED
      set path_start 0
      incr i
    } elseif {$token eq "NEW"} {
      set path_start 1
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens $i+1 $close-1]
      if {[llength $values] ni {2 3}} {
        eco_fail "point ( $values ) in the route of $name is not understood"
      }
      lassign $values point_x point_y extension
      if {$point_x ne "*"} {
        set x $point_x
      }
      if {$point_y ne "*"} {
        set y $point_y
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+6] ne ")"} {
        eco_fail "patch in the route of $name is not understood"
      }
      $encoder addRect {*}[lrange $tokens $i+2 $i+5]
      incr i 7
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        eco_fail "'$token' in the route of $name is not a via of the technology"
      }
      $encoder addTechVia $via
      incr i
    }
  }
  $encoder end
}

write_db $out
set out_def [file rootname $out].def
write_def $out_def
puts "ECO route: [llength $routed] nets routed, [file tail $out] and [file tail $out_def] written"

# Router's checker around the new wires
# The boxes are runs of the checker's own tiles of seven gcells that the new shapes, widened by 1 um, touch,
# because a marker near the edge of a box that cuts a tile is not always reported. Runs of the same columns in
# neighbouring rows are joined.
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set tile_x [expr {7 * ([lindex $lines_x 1] - [lindex $lines_x 0])}]
set tile_y [expr {7 * ([lindex $lines_y 1] - [lindex $lines_y 0])}]
set margin [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tiles {}
foreach name $routed {
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set column [expr {max(0, [$shape xMin] - $margin) / $tile_x}]} \
          {$column <= ([$shape xMax] + $margin) / $tile_x} {incr column} {
        for {set row [expr {max(0, [$shape yMin] - $margin) / $tile_y}]} \
            {$row <= ([$shape yMax] + $margin) / $tile_y} {incr row} {
          dict set tiles $row $column 1
        }
      }
    }
  }
}
set runs {}
foreach row [lsort -integer [dict keys $tiles]] {
  set columns [lsort -integer [dict keys [dict get $tiles $row]]]
  set first [lindex $columns 0]
  set previous $first
  foreach column [concat [lrange $columns 1 end] end] {
    if {$column ne "end" && $column == $previous + 1} {
      set previous $column
      continue
    }
    set key "$first $previous"
    if {[dict exists $runs $key] && [lindex [dict get $runs $key] end 1] == $row - 1} {
      dict set runs $key [lreplace [dict get $runs $key] end end [list [lindex [dict get $runs $key] end 0] $row]]
    } else {
      dict lappend runs $key [list $row $row]
    }
    set first $column
    set previous $column
  }
}
set boxes {}
dict for {key spans} $runs {
  lassign $key first last
  foreach span $spans {
    lassign $span low high
    lappend boxes [join [list [expr {$first * $tile_x}] [expr {$low * $tile_y}] \
      [expr {min([$die xMax], ($last + 1) * $tile_x)}] [expr {min([$die yMax], ($high + 1) * $tile_y)}]] ,]
  }
}

# The same boxes of the edited database give the markers that were there before. A marker is new when the
# edited database does not have it or when it names a changed net.
proc box_markers {database prefix} {
  file delete {*}[glob -nocomplain $::work/${prefix}_*.rpt]
  if {[catch {exec env ECO_ROUTE_STEP=check ECO_ROUTE_WORK=$::work ECO_ROUTE_CHECK_DB=$database \
        ECO_ROUTE_CHECK_PREFIX=$prefix ECO_ROUTE_BOXES=[join $::boxes ";"] \
        openroad -exit -no_splash -threads $::threads $::script > $::work/$prefix.log 2>@1}]} {
    eco_fail "the router's checker did not run on [file tail $database] ($::work/$prefix.log)"
  }
  set found {}
  for {set index 0} {$index < [llength $::boxes]} {incr index} {
    set report $::work/${prefix}_$index.rpt
    if {![file exists $report]} {
      eco_fail "no checker report $report"
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    for {set i 0} {$i < [llength $lines]} {incr i} {
      if {[string match "violation type:*" [lindex $lines $i]]} {
        lappend found [string trim [join [lrange $lines $i $i+2] " | "]]
      }
    }
  }
  return $found
}
file delete $work/new_markers.txt
set after [box_markers $out check]
set before [box_markers $in base]
# The checker names nets without the escapes of the database's names.
set plain_changed [lmap name $changed {string map {\\ {}} $name}]
set new {}
foreach marker $after {
  set touching 0
  foreach source [regexp -all -inline {net:\S+} $marker] {
    if {[string range $source 4 end] in $plain_changed} {
      set touching 1
    }
  }
  if {$touching || $marker ni $before} {
    lappend new $marker
  }
}
puts "ECO route: [llength $after] checker markers in [llength $boxes] boxes around the new wires,\
  [expr {[llength $after] - [llength $new]}] of them in the edited database already and not on a changed net"
if {[llength $new]} {
  set stream [open $work/new_markers.txt w]
  foreach marker $new {
    puts "  $marker"
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker -> x0 y0 x1 y1 layer]} {
      puts $stream "$layer $x0 $y0 $x1 $y1"
    }
  }
  close $stream
  eco_fail "the router's checker finds [llength $new] new markers around the new wires ($work/check_*.rpt)"
}

# Held wires and the changed nets' routes
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set tech_lef [lindex $libraries 0]
set failed [catch {exec $python $root/scripts/check_held_wires.py --result $out_def --input $work/input.def \
  --release $reference --routed $work/routed.def --changed $work/changed.txt --tech-lef $tech_lef \
  --top-layer $top_layer {*}[expr {[info exists ::env(ECO_ROUTE_RENAMED)] ? [list --renamed $::env(ECO_ROUTE_RENAMED)] : {}}] \
  > $work/check_held_wires.txt 2>@1}]
set stream [open $work/check_held_wires.txt]
puts -nonewline [read $stream]
close $stream
if {$failed} {
  eco_fail "the held wires or the changed nets' routes are not as required ($work/check_held_wires.txt)"
}

if {!$stream_gds} {
  puts "ECO ROUTE PASS [llength $routed] changed nets routed on M1 to $top_layer, no router or checker marker, every\
    other net held, no GDS written, in [expr {[clock seconds] - $start}] s"
  exit 0
}

# GDS, streamed as ORFS streams 6_final.gds
# KLayout finds the LEF files of the layer file relative to the DEF's folder, and a DEF streamed with the wrong
# relative paths loses its vias with warnings only. The layer file is therefore made for the DEF's own folder.
set layer_file $work/klayout.lyt
exec $python $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $layer_file \
  --lef-files {*}$libraries --reference-dir [file dirname $out_def]
set gds [file rootname $out].gds
file delete $gds
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {[catch {exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=[$block getName] -rd in_def=$out_def \
      -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$gds -rd tech_file=$layer_file -rd layer_map= \
      -r $flow_home/util/def2stream.py > $work/stream.log 2>@1}] || ![file exists $gds]} {
  eco_fail "the GDS was not written ($work/stream.log)"
}
set stream [open $work/stream.log]
set log [read $stream]
close $stream
if {[regexp -line {^.*(\[ERROR\]|[Ww]arning.*[Vv]ia).*$} $log line]} {
  eco_fail "streaming reports: $line ($work/stream.log)"
}
puts "ECO ROUTE PASS [llength $routed] changed nets routed on M1 to $top_layer, no router or checker marker, every\
  other net held, [file tail $gds] written in [expr {[clock seconds] - $start}] s"
