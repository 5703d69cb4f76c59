# DFFHQNx<n> becomes SDFHx<n> of the same Vt under the same name, with SE on
# the scan enable. SI stays open until the chains are stitched. Names matching
# a pattern in skip (synchronizer stages) keep their plain flop.
proc scan_swap_flops {enable_port {skip {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 801 "scan enable port $enable_port has no net"
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      incr kept
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 802 "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
    }

    # the replacement takes the old name, so the old one is renamed first
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }

  # a skipped stage may be a flop of another kind (an asynchronous reset synchronizer), so plain
  # flops are counted by name against the skip list rather than by master
  set left 0
  set missing 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]]} {
      continue
    }
    incr left
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$inst getName]]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      incr missing
    }
  }
  utl::info FLW 803 "scan swap: $swapped flops replaced, $kept skipped, $left plain flops left"
  if {$missing > 0} {
    utl::error FLW 804 "scan swap: $missing flops have no scan twin"
  }
}
