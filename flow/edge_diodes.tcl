# =============================================================================
# edge_diodes.tcl : antenna diodes at the partition's edge
# =============================================================================
# The partition's abstract carries no antenna figures, so the top's router
# sees neither the gates behind a partition input nor the driver behind a
# partition output, and nets across the edge can break the antenna rule in
# the GDS while the router's own check passes. A diode stands beside each
# gate on such a net: inside the partition beside each input port, at the
# top beside each top gate that a partition output drives. Both are placed
# before global routing and legalised with the rest.

# Places one sg13g2_antennanp at (x, y) in database units, joined to net.
proc edge_diode {block master net x y index} {
  set name "edge_diode_$index"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set pin [$inst findITerm A]
  $pin connect $net
  return $inst
}

# Partition: a diode beside each signal input port, clock ports left out
# (their nets carry the clock tree's buffers, whose own gates stand beside
# the port).
proc partition_input_diodes {clock_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    edge_diode $block $master $net $x $y $count
    incr count
  }
  puts "Edge diodes beside input ports: $count"
  return $count
}

# Top: a diode beside each top gate whose net a partition output drives.
proc partition_output_diodes {partition_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set from_partition 0
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_master [$inst getMaster]
      if {[$inst_master getName] eq $partition_master} {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set from_partition 1
        }
      } elseif {[$iterm getIoType] eq "INPUT" && ![$inst_master isBlock]} {
        lappend loads $inst
      }
    }
    if {!$from_partition} continue
    foreach inst $loads {
      lassign [$inst getLocation] x y
      edge_diode $block $master $net $x $y $count
      incr count
    }
  }
  puts "Edge diodes beside gates driven by partitions: $count"
  return $count
}
