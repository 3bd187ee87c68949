# Eight copies of the abstract in one column, as the hub places them

source signoff/checks/common.tcl

set abstract [input_file EIGHT_COPIES_LEF]
set out_dir $::env(EIGHT_COPIES_DIR)
file mkdir $out_dir

# Hub placement rules
set copies 8
set hub_pitch 21.6
set channel_rows 40
set halo_rows 8
set margin_rows 40
set allowed_orients {R0 MX}

# Design
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design"
}

# The copies come from a netlist without connections, and the hub nets
# are joined to their pins below
set netlist $out_dir/eight_copies.v
set handle [open $netlist w]
puts $handle "module eight_copies ();"
for {set index 0} {$index < $copies} {incr index} {
  puts $handle "  $design u_channel$index ();"
}
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design eight_copies
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [microns $block [$site_object getWidth]]
set row_height [microns $block [$site_object getHeight]]
set width [microns $block [$master getWidth]]
set height [microns $block [$master getHeight]]
set channel [expr {$channel_rows * $row_height}]
set halo [expr {$halo_rows * $row_height}]
set margin [expr {$margin_rows * $row_height}]

# The column stands one hub pitch in from the west edge, which leaves the
# same width east of it for the routes that pass the copies
set column_x $hub_pitch
set die_width [expr {ceil((2 * $column_x + $width) / $site_width - 1e-6) * $site_width}]

# A first die, tall enough for any channel, gives the track grid
set die_height [expr {2 * $margin + $copies * ($height + $channel + $halo)}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set side_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_side]] getGridY]
set track_origin [lindex $side_tracks 0]
set track_pitch [expr {[lindex $side_tracks 1] - $track_origin}]
foreach mterm [$master getMTerms] {
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[[$shape getTechLayer] getName] eq $pin_layer_side} {
    set pin_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
    break
  }
}

# Copies from the south, R0 and MX in turn. The copy is not a whole number
# of M4 pitches tall, so a row alone does not put its side pins on the M4
# tracks. Each copy therefore takes the lowest row, at least a channel
# above the copy below, on which its pins meet the tracks.
set placement [dict create]
set row_step [dbu $row_height]
set y [dbu $margin]
for {set index 0} {$index < $copies} {incr index} {
  set orient [lindex $allowed_orients [expr {$index % 2}]]
  set offset [expr {$orient eq "R0" ? $pin_centre : [$master getHeight] - $pin_centre}]
  set steps 0
  while {($y + $offset - $track_origin) % $track_pitch != 0} {
    incr y $row_step
    if {[incr steps] > $track_pitch} {
      error "no row puts the side pins of u_channel$index on the $pin_layer_side tracks"
    }
  }
  dict set placement u_channel$index [list $column_x [microns $block $y] $orient]
  set y [expr {$y + [$master getHeight] + [dbu $channel]}]
}

# The die itself, a margin above the top copy
set die_height [expr {[microns $block $y] - $channel + $margin}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# A placement file moves single copies: instance, x, y and orientation
if {[info exists ::env(EIGHT_COPIES_PLACEMENT)] && $::env(EIGHT_COPIES_PLACEMENT) ne ""} {
  set handle [open [input_file EIGHT_COPIES_PLACEMENT]]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![dict exists $placement [lindex $line 0]]} {
      error "placement file: cannot read '$line'"
    }
    dict set placement [lindex $line 0] [lrange $line 1 3]
    puts "Placement file: [lindex $line 0] at [lrange $line 1 3]"
  }
  close $handle
}

dict for {name spot} $placement {
  lassign $spot x y orient
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}

# Hub nets
proc make_net {name type} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}
proc join_copy {net copy pin} {
  set iterm [[$::block findInst $copy] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$copy has no pin $pin"
  }
  $iterm connect $net
}
proc make_port {net name direction} {
  set port [odb::dbBTerm_create $net $name]
  $port setIoType $direction
  $port setSigType [$net getSigType]
  return $port
}

set ring_bits [list ring_in_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend ring_bits "ring_in_data\[$bit\]"
}

# Ring: in at copy 0, through every copy in turn, out at copy 7
set ring_in_ports {}
set ring_out_ports {}
foreach in_pin $ring_bits {
  set out_pin [string map {ring_in ring_out} $in_pin]
  set net [make_net $in_pin SIGNAL]
  make_port $net $in_pin INPUT
  lappend ring_in_ports $in_pin
  join_copy $net u_channel0 $in_pin
  for {set index 1} {$index < $copies} {incr index} {
    set net [make_net "ring_link${index}_[string map {ring_in_ {}} $in_pin]" SIGNAL]
    join_copy $net u_channel[expr {$index - 1}] $out_pin
    join_copy $net u_channel$index $in_pin
  }
  set net [make_net $out_pin SIGNAL]
  make_port $net $out_pin OUTPUT
  lappend ring_out_ports $out_pin
  join_copy $net u_channel[expr {$copies - 1}] $out_pin
}

# Clock, advance enable and scan enable to every copy
set shared_ports {clk adv_en scan_en}
foreach pin $shared_ports {
  set net [make_net $pin [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]]
  make_port $net $pin INPUT
  for {set index 0} {$index < $copies} {incr index} {
    join_copy $net u_channel$index $pin
  }
}

# First and last symbol bits of every channel, in on the west and out on
# the east edge of the die
set west_ports {}
set east_ports {}
for {set index 0} {$index < $copies} {incr index} {
  foreach bit {0 255} {
    set name "channel${index}_sym_in$bit"
    set net [make_net $name SIGNAL]
    make_port $net $name INPUT
    join_copy $net u_channel$index "sym_in\[$bit\]"
    lappend west_ports $name

    set name "channel${index}_sym_out$bit"
    set net [make_net $name SIGNAL]
    make_port $net $name OUTPUT
    join_copy $net u_channel$index "sym_out\[$bit\]"
    lappend east_ports $name
  }
}

# Boxes are made empty and then set, since the four-number constructor is
# not wrapped alike in every build of the layout tool
proc make_box {x_min y_min x_max y_max} {
  set box [odb::Rect]
  $box init $x_min $y_min $x_max $y_max
  return $box
}
proc copy_box {name} {
  return [[$::block findInst $name] getBBox]
}
proc halo_box {name} {
  set box [copy_box $name]
  set grow [dbu $::halo]
  return [make_box [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}
proc on_grid {value step} {
  set steps [expr {double($value) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Placement
puts "Placement"
set placement_faults $faults
set die [$block getDieArea]
set rows [$block getRows]
set row_origin [[lindex $rows 0] getOrigin]
figure "die (um)" [format "%.3f x %.3f" $die_width $die_height]
figure "copy (um)" [format "%.3f x %.3f, %d rows" $width $height [expr {round($height / $row_height)}]]
figure "channel, halo, margin (um)" [format "%.2f, %.2f, %.2f" $channel $halo $margin]
if {![on_grid $height $row_height]} {
  fault [format "the copy is %.3f um tall, not a whole number of rows" $height]
}

set order [lsort -command {apply {{a b} {
  expr {[[copy_box $a] yMin] - [[copy_box $b] yMin]}
}}} [dict keys $placement]]
set column_xs {}
set position 0
foreach name $order {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [microns $block [$box xMin]]
  set y [microns $block [$box yMin]]
  lappend column_xs $x
  set orient [$inst getOrient]
  if {$orient ni $allowed_orients} {
    fault "$name is $orient, which is not one of $allowed_orients"
  } elseif {$orient ne [lindex $allowed_orients [expr {$position % 2}]]} {
    fault "$name is $orient, copy $position from the south must be [lindex $allowed_orients [expr {$position % 2}]]"
  }
  if {![inside [halo_box $name] $die]} {
    fault "$name with its halo leaves the die: [box_text $block [halo_box $name]]"
  }
  if {![on_grid [expr {$x - [microns $block [lindex $row_origin 0]]}] $site_width]} {
    fault [format "%s x origin %.3f is off the site grid" $name $x]
  }
  if {![on_grid [expr {$y - [microns $block [lindex $row_origin 1]]}] $row_height]} {
    fault [format "%s y origin %.3f is off the row grid" $name $y]
  }
  if {![on_grid $x $hub_pitch]} {
    fault [format "%s x origin %.3f is off the %.1f um hub grid" $name $x $hub_pitch]
  }
  incr position
}
if {[llength [lsort -unique -real $column_xs]] > 1} {
  fault "the copies do not share one x origin: [lsort -unique -real $column_xs]"
}

# Pairwise: halo against halo, and the channel between neighbours
set names [dict keys $placement]
foreach a $names {
  foreach b $names {
    if {[string compare $a $b] >= 0} continue
    if {[overlap [copy_box $a] [copy_box $b]]} {
      fault "$a and $b overlap"
    } elseif {[overlap [halo_box $a] [halo_box $b]]} {
      fault "the halos of $a and $b overlap"
    }
  }
}
set channels {}
for {set position 1} {$position < [llength $order]} {incr position} {
  set below [lindex $order [expr {$position - 1}]]
  set above [lindex $order $position]
  set gap [microns $block [expr {[[copy_box $above] yMin] - [[copy_box $below] yMax]}]]
  lappend channels [format "%.2f" $gap]
  if {$gap < $channel - 1e-6} {
    fault [format "%.3f um between %s and %s, less than %.2f" $gap $below $above $channel]
  }
}
figure "channels from the south (um)" [format "%s (at least %.2f)" $channels $channel]
figure "x origins (um)" [lsort -unique -real $column_xs]
figure "orientations from the south" [lmap name $order { [$block findInst $name] getOrient }]
set placement_legal [expr {$faults == $placement_faults}]
set pin_faults $faults

# Pins
# Every signal pin lies on its copy's edge, on M4 at the sides and M5 at
# the ends, and the strip in front of it out to the halo's edge touches no
# other copy or halo
puts "Pins"
set layer_by_side {west M4 east M4 south M5 north M5}
set pins_checked 0
foreach layer {M4 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks($layer) [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}]
}

# The first three faults of a kind are listed, the rest counted
set pin_fault_counts [dict create edge 0 layer 0 covered 0 track 0]
proc pin_fault {kind message} {
  global pin_fault_counts
  dict incr pin_fault_counts $kind
  if {[dict get $pin_fault_counts $kind] <= 3} {
    fault $message
  }
}

foreach name $names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set grow [dbu $halo]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set shapes [$iterm getGeometries]
    if {[llength $shapes] == 0} {
      pin_fault edge "$pin has no shape"
    }
    foreach shape $shapes {
      lassign $shape layer rect
      incr pins_checked
      set sides {}
      if {[$rect xMin] == [$box xMin]} { lappend sides west }
      if {[$rect xMax] == [$box xMax]} { lappend sides east }
      if {[$rect yMin] == [$box yMin]} { lappend sides south }
      if {[$rect yMax] == [$box yMax]} { lappend sides north }
      if {[llength $sides] != 1} {
        pin_fault edge "$pin at [box_text $block $rect] is not on one edge of its copy"
        continue
      }
      set side [lindex $sides 0]
      set layer_name [$layer getName]
      if {$layer_name ne [dict get $layer_by_side $side]} {
        pin_fault layer "$pin is on $layer_name at the $side edge, not [dict get $layer_by_side $side]"
        continue
      }

      # The strip in front of the pin, out to the edge of its own halo
      switch $side {
        west  { set strip [make_box [expr {[$rect xMin] - $grow}] [$rect yMin] [$rect xMin] [$rect yMax]] }
        east  { set strip [make_box [$rect xMax] [$rect yMin] [expr {[$rect xMax] + $grow}] [$rect yMax]] }
        south { set strip [make_box [$rect xMin] [expr {[$rect yMin] - $grow}] [$rect xMax] [$rect yMin]] }
        north { set strip [make_box [$rect xMin] [$rect yMax] [$rect xMax] [expr {[$rect yMax] + $grow}]] }
      }
      foreach other $names {
        if {$other eq $name} continue
        if {[overlap $rect [halo_box $other]] || [overlap $strip [halo_box $other]]} {
          pin_fault covered "$pin at [box_text $block $rect] is covered by $other or its halo"
        }
      }

      if {$side in {west east}} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
      if {[lsearch -exact -integer -sorted $tracks($layer_name) $centre] < 0} {
        pin_fault track "$pin at [box_text $block $rect] is off the top's $layer_name tracks"
      }
    }
  }
}
figure "signal pins checked" $pins_checked
dict for {kind text} {edge "off an edge" layer "on another layer" covered "covered" track "off the tracks"} {
  set count [dict get $pin_fault_counts $kind]
  figure "pins $text" $count
  if {$count > 3} {
    fault "and [expr {$count - 3}] more pins $text"
  }
}

# Hub nets routed to the pins
set nets [llength [$block getNets]]
set pins_reached [expr {$faults == $pin_faults}]
if {$placement_legal && $pins_reached} {
  set_io_pin_constraint -pin_names $ring_in_ports -region [format "left:%.3f-%.3f" \
    [microns $block [[copy_box [lindex $order 0]] yMax]] [microns $block [[copy_box [lindex $order 1]] yMin]]]
  set_io_pin_constraint -pin_names $ring_out_ports -region [format "right:%.3f-%.3f" \
    [microns $block [[copy_box [lindex $order end-1]] yMax]] [microns $block [[copy_box [lindex $order end]] yMin]]]
  set_io_pin_constraint -pin_names [concat $shared_ports $west_ports] -region left:*
  set_io_pin_constraint -pin_names $east_ports -region right:*
  place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top

  set_routing_layers -signal $signal_layers
  global_route -congestion_report_file $out_dir/congestion.rpt
  set drc_report $out_dir/route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  write_def $out_dir/eight_copies.def

  set violations 0
  set violation_kinds [dict create]
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set report [read $handle]
    close $handle
    foreach line [split $report \n] {
      if {[regexp {^violation type: (.+)$} $line -> kind]} {
        incr violations
      } elseif {[regexp {bbox = .* on Layer (\S+)$} $line -> layer]} {
        dict incr violation_kinds "[string trim $kind] on $layer"
      }
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  figure "nets routed" "[expr {$nets - [llength $unrouted]}] of $nets"
  figure "route violations" $violations
  if {[llength $unrouted]} {
    fault "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
  }
  foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $violation_kinds] 0 9] {
    figure "of which $kind" $count
  }
  if {$violations > 0} {
    fault "$violations violations after the route, listed in $drc_report"
  }
} else {
  fault "$nets nets not routed, because of the faults above"
}

# Power pins on the hub grid
# Strap centres of one rail fall on one set x0 + k pitch in every copy, in
# both orientations, and VSS lies half a pitch from VDD
puts "Power"
set pitch [dbu $hub_pitch]
foreach rail {VDD VSS} {
  set phases($rail) {}
  set widths($rail) {}
  set counts($rail) {}
}
foreach name $names {
  set inst [$block findInst $name]
  foreach rail {VDD VSS} {
    set iterm [$inst findITerm $rail]
    if {$iterm eq "NULL"} {
      fault "$name has no $rail pin"
      continue
    }
    set count 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M9"} {
        fault "$name/$rail has a shape on [$layer getName], not M9"
        continue
      }
      incr count
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      lappend phases($rail) [expr {$centre % $pitch}]
      lappend widths($rail) [$rect dx]
      dict lappend by_orient([$inst getOrient]) $rail [expr {$centre % $pitch}]
    }
    lappend counts($rail) $count
  }
}
foreach rail {VDD VSS} {
  set phases($rail) [lsort -unique -integer $phases($rail)]
  figure "straps per copy, $rail" [lsort -unique -integer $counts($rail)]
  figure "x0 modulo $hub_pitch um, $rail" [lmap phase $phases($rail) { microns $block $phase }]
  if {[llength $phases($rail)] != 1} {
    fault "$rail straps fall on [llength $phases($rail)] sets x0 + k $hub_pitch, not one"
  }
  if {[llength [lsort -unique -integer $widths($rail)]] > 1} {
    fault "$rail straps differ in width"
  }
  if {[llength [lsort -unique -integer $counts($rail)]] != 1 || [lindex $counts($rail) 0] == 0} {
    fault "copies have $rail strap counts [lsort -unique -integer $counts($rail)]"
  }
}
foreach orient [lsort [array names by_orient]] {
  set text {}
  foreach rail {VDD VSS} {
    set seen [lsort -unique -integer [dict get $by_orient($orient) $rail]]
    lappend text "$rail [lmap phase $seen { microns $block $phase }]"
  }
  figure "x0 at $orient (um)" [join $text ", "]
}
if {[llength $phases(VDD)] == 1 && [llength $phases(VSS)] == 1} {
  set offset [expr {($phases(VDD) - $phases(VSS) + $pitch) % $pitch}]
  figure "offset from VSS to VDD (um)" [microns $block $offset]
  if {$offset != $pitch / 2} {
    fault [format "VDD lies %.3f um from VSS, not %.1f" [microns $block $offset] [expr {$hub_pitch / 2}]]
  }
}

finish eight_copies
