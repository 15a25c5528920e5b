# =============================================================================
# top_floorplan.tcl : obmc outline, partitions, row buffers and ports
# =============================================================================

# Design
# ------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design obmc
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Objects by query
# ----------------

# Cell area is counted as placement will see it: every flop as the scan
# twin that replaces it, and every cell of five or more signal pins with its
# padding of one site on each side.
source $::env(SCAN_TCL)
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set db [ord::get_db]
set site_width 0.48
set partitions {}
set row_buffers {}
set cell_area 0.0
set padded_area 0.0
set merger_area 0.0
set intake_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend row_buffers $inst
  } else {
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set cell_area [expr {$cell_area + $width * $height}]
    if {[signal_pins $master] >= 5} {
      set width [expr {$width + 2 * $site_width}]
    }
    set padded_area [expr {$padded_area + $width * $height}]
    if {[regexp {^u_merge[./]} [$inst getName]]} {
      set merger_area [expr {$merger_area + $width * $height}]
    }
    if {[regexp {^u_intake[./]} [$inst getName]]} {
      set intake_area [expr {$intake_area + $width * $height}]
    }
  }
}
set partitions  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set row_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $row_buffers]
if {[llength $partitions] != 4 || [llength $row_buffers] != 2} {
  error "expected 4 partitions and 2 row buffers, found [llength $partitions] and [llength $row_buffers]"
}

# Outline
# -------

# Every size below lies on the reserved Metal5 period (four 0.42 um tracks)
# or the site width, so the partitions' reserved tracks fall on the top's.
set period       1.68
set utilization  $::env(CORE_UTILIZATION)
set channel      $::env(CHANNEL_WIDTH)
set east_width   $::env(EAST_STRIP_WIDTH)
set edge         $::env(EDGE_MARGIN)
set halo         $::env(MACRO_HALO)
set pin_channel  $::env(SRAM_PIN_CHANNEL)

set part_master [[lindex $partitions 0] getMaster]
set part_width  [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set sram_master [[lindex $row_buffers 0] getMaster]
set sram_long   [um [$sram_master getWidth]]
set sram_short  [um [$sram_master getHeight]]

# The core stays ten sites and nine reserved periods inside the die, so no
# padded cell meets the outline and the grid offsets keep their phase.
set core_x [expr {10 * $site_width}]
set core_y [expr {9 * $period}]

# The top's cells fill every free row at the target utilization, beside the
# row buffers with their keep-outs. The east strip has a fixed width and
# holds the merger alone, but its rows count in full, as the floorplan check
# counts them: sized for the merger's share only, the outline left the east
# strip's empty rows over and placement started at 58.8% (run 40). The west
# strip then runs denser than the target by the east strip's empty rows.
set die_height [snap [expr {2 * $edge + 2 * $part_height + $channel}] $period]
set row_height [expr {$die_height - 2 * $core_y}]
set sram_area  [expr {2 * ($sram_short + 2 * $halo + $pin_channel) * ($sram_long + 2 * $halo)}]
set strip_area [expr {$padded_area / $utilization + $sram_area}]
set east_area  [expr {($east_width - $core_x - $halo) * $row_height}]
set west_width [snap [expr {($strip_area - $east_area) / $row_height + $core_x + $halo}] 10.0]
set west_width [expr {max($west_width, $sram_long + 2 * $halo + 60.0)}]
# The outline stays within ASPECT_TOLERANCE of the planned aspect. Sized
# for 62% alone, the west strip of 950 um gave 1.4995 (run 44).
set aspect_width [expr {($::env(ASPECT) - $::env(ASPECT_TOLERANCE)) * $die_height \
                        - 2 * $part_width - $channel - $east_width}]
set west_width [expr {max($west_width, [snap $aspect_width 10.0])}]
set die_width  [snap [expr {$west_width + 2 * $part_width + $channel + $east_width}] $site_width]

set area_mm2 [expr {$die_width * $die_height / 1e6}]
puts [format "outline: %.2f x %.2f um, %.3f mm2, aspect %.2f, cells %.0f um2 (padded %.0f), west strip %.1f um" \
        $die_width $die_height $area_mm2 [expr {$die_width / $die_height}] $cell_area $padded_area $west_width]
puts [format "east strip: merger %.0f um2 padded, %.1f%% of its %.0f um2 of rows" \
        $merger_area [expr {100 * $merger_area / $east_area}] $east_area]
# An outline over the limit is built all the same, so that the later stages
# give their figures, and the flag file marks the miss. The floorplan check
# fails on it.
set area_flag $::env(RESULTS)/outline_over_limit.txt
file delete $area_flag
if {$area_mm2 > $::env(MAX_AREA_MM2)} {
  set miss [format "outline %.2f x %.2f um, %.3f mm2, over the limit of %.1f mm2" \
    $die_width $die_height $area_mm2 $::env(MAX_AREA_MM2)]
  puts "Warning: $miss"
  set flag [open $area_flag w]
  puts $flag $miss
  close $flag
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

# Tracks
# ------

# Metal5 keeps the LEF pitch of 0.42 um from the die origin, so every fourth
# track, reserved for feedthroughs, repeats at 1.68 um at every level.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2

# Partitions
# ----------

# P0 and P2 stand in R0 on the south row, P1 and P3 mirrored about x on the
# north row, so every partition's north edge faces the row channel.
set west_x  [snap $west_width $site_width]
set east_x  [expr {floor(($west_x + $part_width + $channel) / $site_width + 1e-9) * $site_width}]
set south_y [snap $edge $period]
set north_y [expr {floor(($south_y + $part_height + $channel) / $period + 1e-9) * $period}]

set places [dict create \
  u_part0 [list $west_x $south_y R0] \
  u_part1 [list $west_x $north_y MX] \
  u_part2 [list $east_x $south_y R0] \
  u_part3 [list $east_x $north_y MX]]
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "partition instance $name has no place in the plan"
  }
  lassign [dict get $places $name] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Row buffers
# -----------

# Both SRAMs lie at the north end of the west strip, the lower one mirrored,
# so that their pins face each other across a channel and leave along the
# Metal2 direction. Turned R90 with the pins east, the pins' Metal2 wires had
# to jog across the tracks at a 0.51 um pitch, and the router left spacing
# faults between neighbouring pins (runs 18 and 20). The channel is sized for
# the cells that carry the intake's name at the target utilization. About
# the middle of the strip the pair cut off the strip's north-south wires, and
# global routing ran out of tracks beside it.
set sram_x     [snap $halo $site_width]
set sram_gap   [snap [expr {2 * ($halo + $pin_channel) + $intake_area / $utilization / $sram_long}] $period]
set sram_north [expr {floor(($die_height - $core_y - $halo - $sram_short) / $period + 1e-9) * $period}]
set sram_south [expr {floor(($sram_north - $sram_gap - $sram_short) / $period + 1e-9) * $period}]
set sram_places [list [list $sram_south MX] [list $sram_north R0]]
foreach inst $row_buffers place $sram_places {
  lassign $place y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Rows and keep-outs
# ------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

# The pin face of each row buffer keeps a channel for its 140 data and
# address wires.
lassign [lmap inst $row_buffers {$inst getBBox}] lower upper
create_blockage -region [list [expr {[um [$lower xMin]] - $halo}] [um [$lower yMax]] \
  [expr {[um [$lower xMax]] + $halo}] [expr {[um [$lower yMax]] + $halo + $pin_channel}]]
create_blockage -region [list [expr {[um [$upper xMin]] - $halo}] [expr {[um [$upper yMin]] - $halo - $pin_channel}] \
  [expr {[um [$upper xMax]] + $halo}] [um [$upper yMin]]]

# Channels between the partitions take routing, the clock trunk and
# repeaters only. Soft blockages did not keep global placement out of them,
# so they are hard here; placement removes them once the logic is placed.
set part_top [expr {$north_y + $part_height}]
create_blockage -region [list $west_x [expr {$south_y + $part_height}] \
  [expr {$east_x + $part_width}] $north_y]
create_blockage -region [list [expr {$west_x + $part_width}] $south_y $east_x $part_top]

# The row channel's mouth into the east strip stays free of logic too. With
# the merger's cells packed in front of it, the wires leaving the channel
# crossed the merger's own nets there, and detailed routing did not converge
# (run 43: 657 to 1,314 violations over three calls). This blockage starts
# past the partitions' keep-out, so placement does not open it with the
# channels, and it stays to the end.
set east_rows [expr {$east_x + $part_width + $halo}]
create_blockage -region [list $east_rows [expr {$south_y + $part_height}] \
  [expr {$die_width - $core_x}] $north_y]

# The merger and the pixel port hold MERGER_SPAN of the east strip about the
# row channel, where both pixel chains arrive
set merger_low  [expr {$north_y - $channel / 2 - $::env(MERGER_SPAN) / 2}]
set merger_high [expr {$north_y - $channel / 2 + $::env(MERGER_SPAN) / 2}]

# Utilization of the rows left to the top's cells
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] &&
        [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
      lappend blocked [list [expr {max([$area xMin], [$box xMin])}] [expr {min([$area xMax], [$box xMax])}]]
    }
  }
  set length [expr {[$box xMax] - [$box xMin]}]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} {
      set length [expr {$length - ($high - $low)}]
      set reach $high
    }
  }
  set free_area [expr {$free_area + [um $length] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
puts [format "utilization at placement start: %.1f%% padded, %.1f%% plain, of %.0f um2" \
        [expr {100 * $padded_area / $free_area}] [expr {100 * $cell_area / $free_area}] $free_area]

# Ports
# -----

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set vector_ports [ports vec_*]
set north_ports  [ports axi_ar*]
set south_ports  [concat [ports axi_r*]]
set corner_ports [concat [ports clk] [ports rst_n] [ports ring_*]]
set scan_ports   [ports scan_*]
set sram_low     [expr {$sram_south - $halo}]

# The vector port enters the channel between the row buffers, the read
# address leaves below them and the read data arrives in the lowest quarter.
set_io_pin_constraint -pin_names $vector_ports -region left:[format %.2f [expr {$sram_south + $sram_short + $halo}]]-[format %.2f [expr {$sram_north - $halo}]]
set_io_pin_constraint -pin_names $north_ports -region left:[format %.2f [expr {$die_height / 2}]]-[format %.2f $sram_low]
set_io_pin_constraint -pin_names $south_ports -region left:0-[format %.2f [expr {$die_height / 4}]]
set_io_pin_constraint -pin_names [ports pix_*] -region right:[format %.2f $merger_low]-[format %.2f $merger_high]
set_io_pin_constraint -pin_names $corner_ports -region bottom:0-150
set_io_pin_constraint -pin_names $scan_ports -region bottom:150-[format %.2f $west_x]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96 -corner_avoidance 10

# Save
# ----

write_db  $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
