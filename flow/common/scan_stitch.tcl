# Each chain takes one vertical stripe of equal flop count and runs north
# through its west half and back south through its east half, so it starts and
# ends at the south edge beside the scan ports.
#
# SDFH has only QN, so the data inverts at every flop of a chain. Shift
# patterns must allow for it.

proc scan_flops {{pattern *}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cuts a list of {inst x y} sorted by one coordinate into count runs of equal length
proc scan_split {items count} {
  set runs {}
  set total [llength $items]
  set first 0
  for {set i 1} {$i <= $count} {incr i} {
    set last [expr {($total * $i) / $count - 1}]
    lappend runs [lrange $items $first $last]
    set first [expr {$last + 1}]
  }
  return $runs
}

# orders items band by band, northwards or southwards, alternating in x
proc scan_serpentine {items band north} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set run [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set run [lreverse $run]
    }
    lappend ordered {*}$run
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# in_ports and out_ports name the chain ends, west to east
proc scan_stitch_chains {flops in_ports out_ports} {
  set block [ord::get_db_block]
  set count [llength $in_ports]
  set band [expr {[$block micronsToDbu 2.16]}]

  set items {}
  foreach inst $flops {
    lappend items [list $inst {*}[scan_centre $inst]]
  }
  set stripes [scan_split [lsort -integer -index 1 $items] $count]

  set lengths {}
  foreach stripe $stripes in_port $in_ports out_port $out_ports {
    lassign [scan_split [lsort -integer -index 1 $stripe] 2] west east
    set chain [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]

    set in_term [$block findBTerm $in_port]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $in_port]
      $in_term connect $previous
    }
    foreach item $chain {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_net $block [$inst findITerm QN] [$inst getName]_scan]
    }

    # the port loses its tie cell and moves onto the last flop's output
    set out_term [$block findBTerm $out_port]
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength $chain]
  }
  utl::info FLW 811 "scan chains stitched: lengths $lengths"
  return $lengths
}
