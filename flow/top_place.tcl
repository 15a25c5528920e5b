# =============================================================================
# top_place.tcl : obmc global placement, port buffers and repair
# =============================================================================

# Design
# ------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS)/2_grid.odb
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Manufacturability rules
# -----------------------

source $::env(RULES_TCL)

# The rules stage limits signals to the partitions' layers; the top routes
# its signals up to TopMetal1 and its clock trunk on Metal4 to TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Scan flops
# ----------

source $::env(SCAN_TCL)
puts "Scan flops swapped: [scan_swap]"

# The swapped flops are new instances, so their supply pins join the grid again
global_connect

# Capture registers
# -----------------

# The row buffers' clock-to-output leaves about a nanosecond of the period,
# so each register that an SRAM output drives alone starts at the x of its
# pin, in the first two rows past the pin channel, and its net gets no
# buffer. The outputs lie 11.24 um apart, less than a scan flop's width, so
# neighbouring bits take alternate rows. Global placement leaves them there
# and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set reach [expr {round(($::env(MACRO_HALO) + $::env(SRAM_PIN_CHANNEL)) * $dbu)}]

set captures {}
set row_ends [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(PARTITION_MASTER)} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set pin_box [$iterm getBBox]
    lappend outputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $net [[lindex $loads 0] getInst]]
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x pin_y net register
    set width [[$register getMaster] getWidth]
    if {$pin_y > $middle} {
      set row [expr {int(ceil(double([$box yMax] + $reach - $core_y) / $row_step)) + $index % 2}]
    } else {
      set row [expr {int(floor(double([$box yMin] - $reach - $core_y) / $row_step)) - 1 - $index % 2}]
    }
    set y [expr {$core_y + $row * $row_step}]
    set x [expr {$site * round(double($pin_x - $width / 2) / $site)}]
    if {[dict exists $row_ends $y]} {
      set x [expr {max($x, [dict get $row_ends $y])}]
    }
    $register setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    dict set row_ends $y [expr {$x + $width + $site}]
    set_dont_touch [get_nets [$net getName]]
    lappend captures $register
    incr index
  }
}
puts "Capture registers placed at the row buffer pins: [llength $captures]"

# Global placement and chains
# ---------------------------

# The merger's cells take two sites of padding each side. Without it,
# global placement packed them into about 400 um of the east strip, and
# their nets were the most congested at the row channel's mouth (run 43).
set_placement_padding -instances [get_cells u_merge/*] -left 2 -right 2

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The east strip belongs to the merger and the west strip to the rest.
# Global placement pulls part of the merger west towards the intake and
# the distributor, and a few of the fetch scheduler's chain-end registers
# east, so that their paths cross the die several times (run 18: -4.8 ns
# at global route). Each cell goes back to its own strip at its own height,
# in the order that global placement gave it.
set east_edge [expr {[[$block getDieArea] xMax] - round($::env(EAST_STRIP_WIDTH) * $dbu)}]
set east_right [expr {[[$block getCoreArea] xMax] - round(10.0 * $dbu)}]
set east_left [expr {$east_edge + round($::env(MACRO_HALO) * $dbu)}]
set west_edge [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? [[$inst getBBox] xMin] : [continue]}
}]]
set moved_east 0
set moved_west 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {[string match u_merge* [$inst getName]]} {
    if {$x >= $east_edge} continue
    set x [expr {$east_left + round(double($x) / $east_edge * ($east_right - $east_left - [$master getWidth]))}]
    $inst setLocation $x $y
    incr moved_east
  } elseif {$x >= $east_edge} {
    $inst setLocation [expr {$west_edge - $site * 2 - [$master getWidth]}] $y
    incr moved_west
  }
}
puts "Merger cells moved to the east strip: $moved_east, other cells moved west: $moved_west"

# The merger's cells keep their order in y and spread over MERGER_DENSITY of
# the strip's sites about the row channel's mouth, in the share above and
# below it that global placement gave them. At the heights that global
# placement gave them, they filled about 500 um of the 50 um strip to about
# 90% of its sites with their padding, and repair put the buffers of the
# merger's select and reset nets in the row channel, up to 3.5 mm west of
# their loads (run 50: -7.3 ns after repair_design).
set part_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? [$inst getBBox] : [continue]}
}]
set mouth_low  [tcl::mathfunc::max {*}[lmap box $part_boxes {
  expr {[$box yMin] < [[$block getDieArea] yMax] / 2 ? [$box yMax] : [continue]}
}]]
set mouth_high [tcl::mathfunc::min {*}[lmap box $part_boxes {
  expr {[$box yMin] >= [[$block getDieArea] yMax] / 2 ? [$box yMin] : [continue]}
}]]
set strip_rows [expr {double([[$block getCoreArea] xMax] - $east_left) / $dbu}]
set merger_cells {}
set merger_area 0.0
set area_below 0.0
foreach inst [$block getInsts] {
  if {![string match u_merge* [$inst getName]] || [$inst isFixed]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth] + 4 * $site) * [$master getHeight] / $dbu / $dbu}]
  set y [lindex [$inst getLocation] 1]
  lappend merger_cells [list $y $inst $area]
  set merger_area [expr {$merger_area + $area}]
  if {$y < ($mouth_low + $mouth_high) / 2} {
    set area_below [expr {$area_below + $area}]
  }
}
set merger_span [expr {$merger_area / $strip_rows / $::env(MERGER_DENSITY)}]
set span_below  [expr {$merger_span * $area_below / $merger_area}]
set start [expr {$mouth_low - round($span_below * $dbu)}]
set swept 0.0
foreach entry [lsort -integer -index 0 $merger_cells] {
  lassign $entry y inst area
  set offset [expr {round($swept / $merger_area * $merger_span * $dbu)}]
  if {$swept < $area_below} {
    set y [expr {$start + $offset}]
  } else {
    set y [expr {$mouth_high + $offset - round($span_below * $dbu)}]
  }
  $inst setLocation [lindex [$inst getLocation] 0] [expr {min($y, [[$block getCoreArea] yMax] - [[$inst getMaster] getHeight])}]
  set swept [expr {$swept + $area}]
}
puts [format "Merger cells spread over %.0f um of the east strip, %.0f um below the row channel, %.0f um2 padded in %.1f um of rows" \
  $merger_span $span_below $merger_area $strip_rows]

foreach register $captures {
  $register setPlacementStatus PLACED
}
scan_stitch
detailed_placement

# Channels open to repeaters
# --------------------------

# The channels' blockages kept the logic out of them in global placement.
# They are removed now, so that repair places its repeaters in the channel
# rows and not across the partitions from the wires that need them.
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? [$inst getBBox] : [continue]}
}]
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach part $partitions {
    if {[$box xMin] <= [$part xMax] && [$box xMax] >= [$part xMin] &&
        [$box yMin] <= [$part yMax] && [$box yMax] >= [$part yMin]} {
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# Port buffers and repair
# -----------------------

# repair_design keeps every net within the fanout limit of 8, so the reset,
# scan enable and scan mode nets, each with thousands of loads, get buffer
# trees here.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Timing repair
# -------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement

# Channels hold repeaters and ties only
# -------------------------------------

# Legalization can push a logic cell into the end of a channel. The channels
# are blocked again with their repeaters and ties held in place, and each
# logic cell in them is set just past the nearer end of its channel, so that
# one more legalization moves it only that far. Left inside the blockage, a
# merger cell at the east end of the row channel went 3.5 mm west, since the
# east strip's rows beside the channel were full. The channels are opened
# again after it.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 0 || ($inputs == 1 && $outputs == 1)}
}
set held {}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {[is_repeater [$inst getMaster]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        if {[$box xMin] - $x1 < $x2 - [$box xMax]} {
          $inst setLocation [expr {$x1 - [$box dx] - $site}] [$box yMin]
        } else {
          $inst setLocation [expr {$x2 + $site}] [$box yMin]
        }
        incr moved
      }
      break
    }
  }
}
set blockages [lmap channel $channels { odb::dbBlockage_create $block {*}$channel }]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Channels: [llength $held] repeaters and ties kept, $moved logic cells moved out"
check_placement

# Buffers and resized cells take their supply pins from the grid's rules
global_connect

# Reports
# -------

# Depth of the buffer tree behind each high-fanout port
proc tree_depth {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set level 0
  set buffers 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *_buf_* [$master getName]] || [string match *_inv_* [$master getName]]} {
          incr buffers
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $next]} {
      incr level
    }
    set frontier $next
  }
  puts [format "Buffer tree of %-10s %2d levels, %5d buffers" $port $level $buffers]
}
foreach port {rst_n ring_rst_n scan_en scan_mode} {
  tree_depth $port
}

estimate_parasitics -placement
set report $::env(RESULTS)/3_place.timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Save
# ----

write_db  $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
