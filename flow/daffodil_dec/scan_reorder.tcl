# The chains are stitched again once the tree is built, so that neighbouring flops of a chain share a
# clock leaf. Stitched by placement alone, most shift paths ran between two leaves of one tap and took
# about 1,900 hold buffers (top-a-route-1). Each chain keeps its ports and its clock domain.

source flow/common/scan_stitch.tcl
set block [ord::get_db_block]

# the clock port behind a flop, through buffers and clock gates
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  utl::error FLW 861 "no clock port found behind [$flop getName]"
}

# the trunk tap behind a flop, or its leaf net where the domain has no trunk
proc scan_clock_tap {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $leaf
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]] || [string match clock_gates_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return $leaf
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# taps west to east, their leaves west to east, and inside a leaf the nearest flop next
proc scan_leaf_order {flops} {
  set block [ord::get_db_block]
  set taps {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend taps [scan_clock_tap $flop] [list $leaf $flop {*}[scan_centre $flop]]
  }

  set tap_rows {}
  dict for {tap items} $taps {
    set xs [lmap item $items {lindex $item 2}]
    lappend tap_rows [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $items]
  }

  set ordered {}
  set here {}
  foreach tap_row [lsort -real -index 0 $tap_rows] {
    set leaves {}
    foreach item [lindex $tap_row 1] {
      dict lappend leaves [lindex $item 0] [lrange $item 1 end]
    }
    set leaf_rows {}
    dict for {leaf members} $leaves {
      set xs [lmap member $members {lindex $member 1}]
      lappend leaf_rows [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
    }
    foreach leaf_row [lsort -real -index 0 $leaf_rows] {
      set left [lindex $leaf_row 1]
      if {$here eq {}} {
        set here [lrange [lindex [lsort -integer -index 1 $left] 0] 1 2]
      }
      while {[llength $left]} {
        set best 0
        set best_distance [scan_distance $here [lrange [lindex $left 0] 1 2]]
        for {set index 1} {$index < [llength $left]} {incr index} {
          set distance [scan_distance $here [lrange [lindex $left $index] 1 2]]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set member [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered [lindex $member 0]
        set here [lrange $member 1 2]
      }
    }
  }
  return $ordered
}

# the port's own buffer stays at each chain end
proc scan_chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc scan_connect_tail {port net} {
  set term [[ord::get_db_block] findBTerm $port]
  set driver [[$term getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $term disconnect
    $term connect $net
  }
}

# buffers between a flop and the next scan input, which drive nothing once the chains move
proc scan_path_buffers {flops heads} {
  set buffers {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL" && [lsearch -exact $heads $net] < 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      dict set buffers [$driver getInst] 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [dict keys $buffers]
}

proc scan_remove_idle {buffers} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach inst $buffers {
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend kept $inst
        continue
      }
      [$inst findITerm A] disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
    set buffers $kept
  }
  return $removed
}

proc scan_restitch {flops in_ports out_ports} {
  set block [ord::get_db_block]
  set ordered [scan_leaf_order $flops]
  set count [llength $in_ports]
  set total [llength $ordered]
  set first 0
  set lengths {}
  set crossings {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($total * ($chain + 1)) / $count - 1}]
    set run [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    set previous [scan_chain_head [lindex $in_ports $chain]]
    set previous_leaf ""
    set leaf_changes 0
    foreach flop $run {
      [$flop findITerm SI] connect $previous
      set previous [scan_net $block [$flop findITerm QN] [$flop getName]_scan]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_changes
      }
      set previous_leaf $leaf
    }
    scan_connect_tail [lindex $out_ports $chain] $previous
    lappend lengths [llength $run]
    lappend crossings $leaf_changes
  }
  return [list $lengths $crossings]
}

# every top scan flop leaves its chain first
set in_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set heads [lmap port $in_ports {scan_chain_head $port}]
set flops [scan_flops]
set path_buffers [scan_path_buffers $flops $heads]
set core_flops {}
set apb_flops {}
foreach flop $flops {
  [$flop findITerm SI] disconnect
  switch -- [scan_clock_port $flop] {
    clk {lappend core_flops $flop}
    apb_clk {lappend apb_flops $flop}
    default {utl::error FLW 862 "scan flop [$flop getName] is clocked by neither clk nor apb_clk"}
  }
}

lassign [scan_restitch $core_flops {scan_in[32] scan_in[33] scan_in[35]} {scan_out[32] scan_out[33] scan_out[35]}] \
  core_lengths core_changes
lassign [scan_restitch $apb_flops {scan_in[34]} {scan_out[34]}] apb_lengths apb_changes
set idle [scan_remove_idle $path_buffers]
utl::info FLW 863 "scan chains by clock leaf: lengths $core_lengths $apb_lengths, leaf changes $core_changes $apb_changes, $idle idle buffers removed"
