source flow/lib/flow.tcl
source flow/$::env(CHECK_LEVEL)/setup.tcl
set corners {slow fast}

# INPUTS
# One session times one mode, because the corners belong to the first mode
# that a session reads.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_eco"}]
set mode $::env(CHECK_MODE)
foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(CHECK_SDC) $::env(CHECK_SHAPES)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FILL ERROR: $file is missing"
    exit 1
  }
}

# FINAL LAYOUT
flow_open $stage $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [flow_block]
set database_fill [llength [$block getFills]]
if {!$database_fill} {
  puts "FILL ERROR: $::env(RESULTS_DIR)/$stage.odb holds no metal fill"
  exit 1
}

# FILL FROM THE GDS
# Each rectangle becomes a fill shape of the session only, on the layer that
# stands for it.
set layer [[ord::get_db_tech] findLayer $::env(CHECK_FILL_LAYER)]
if {$layer eq "NULL"} {
  puts "FILL ERROR: no layer $::env(CHECK_FILL_LAYER) in the technology"
  exit 1
}
set die [$block getDieArea]
set stream [open $::env(CHECK_SHAPES)]
if {[gets $stream line] < 0 || ![regexp {^units_per_micron (\d+)$} $line -> units]} {
  puts "FILL ERROR: $::env(CHECK_SHAPES) does not begin with its units"
  exit 1
}
set factor [expr {[$block getDbUnitsPerMicron] / $units}]
if {$factor * $units != [$block getDbUnitsPerMicron]} {
  puts "FILL ERROR: $units GDS units a micron do not map onto the database's [$block getDbUnitsPerMicron]"
  exit 1
}
set added 0
set outside 0
set area 0.0
while {[gets $stream line] >= 0} {
  if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
    puts "FILL ERROR: unparsed line in $::env(CHECK_SHAPES): $line"
    exit 1
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {$value * $factor}}] x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    incr outside
    if {$outside <= 5} {
      puts "outside the die: $line"
    }
    continue
  }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  incr added
}
close $stream
if {$outside} {
  puts "FILL ERROR: $outside fill rectangles of $::env(CHECK_SHAPES) lie outside the die"
  exit 1
}
if {!$added} {
  puts "FILL ERROR: $::env(CHECK_SHAPES) holds no rectangle"
  exit 1
}
puts [format "FILL SHAPES database %d added %d on %s area %.0f um2" $database_fill $added \
  $::env(CHECK_FILL_LAYER) [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]

# TIMING WITH AND WITHOUT FILL
# Every fill is timed first, because removing the fill takes the database's
# own with it. Each endpoint's slack is listed as well, since fill can move
# the worst path to another endpoint.
foreach variant {with without} {
  if {$variant eq "without"} {
    flow_remove_metal_fill
    if {[llength [$block getFills]]} {
      puts "FILL ERROR: fill left after its removal"
      exit 1
    }
  }
  set spef $::env(CHECK_OUT)/$variant.$mode.spef
  flow_extract $spef
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set endpoints {}
    foreach {check delay} {setup max hold min} {
      set file $::env(CHECK_OUT)/$variant.$mode.$corner.$check.end
      report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 4 -no_line_splits > $file
      lappend endpoints $file
    }
    puts [format "FILL TIMING %s %s %s setup %.4f hold %.4f spef %s endpoints %s %s" $variant $mode $corner \
      $setup $hold [flow_corner_spef $spef $corner] {*}$endpoints]
  }
}
