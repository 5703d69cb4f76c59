# Vt swap along the paths that setup repair leaves short (sourced by round.tcl).
#
# repair_timing left the corr_ready link path untouched in the eco trial on clean-a-1's finished top
# (eleven LVT cells, 17.4 ps short at SS against the outside registers at 595 ps), so each path that
# is still short of the margin at the slow corner gets its combinational cells and buffers swapped to
# the fastest flavour of the same footprint, worst path first, as long as the worst slack improves.
# A swap keeps the cell's pins, so no wire changes for it.
proc eco_path_vt_swap {margin_ps max_paths} {
  set swapped {}
  set margin [expr {$margin_ps * 1e-12}]
  foreach pass {1 2 3} {
    set worst_before [sta::worst_slack_scene [sta::find_scene slow] max]
    set paths [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $cell -> base flavour]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP)} $base]} continue
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} continue
        set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {[llength $target] == 0} continue
        # the flow's own list of barred cells; the Liberty flag is no guide here, since the flavours
        # whose LEF the round reads after the Liberty stay flagged (ORD-2056)
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern ${base}_ASAP7_75t_SL]} {
            set barred 1
          }
        }
        if {$barred} continue
        replace_cell $inst [lindex $target 0]
        dict set swapped $name $cell
        incr count
      }
    }
    set worst_after [sta::worst_slack_scene [sta::find_scene slow] max]
    puts [format "eco: path Vt pass %d: %d cells to SLVT on %d paths, worst SS setup %.1f to %.1f ps" $pass $count \
      [llength $paths] [expr {1e12 * $worst_before}] [expr {1e12 * $worst_after}]]
    if {$count == 0 || $worst_after >= $margin} break
  }
  return $swapped
}

# Upsizing along the paths that are still short after the swap, one cell at a time, kept only where the
# path's slack at the slow corner improves and the worst slack there does not drop.
proc eco_endpoint_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_path_sizeup {margin_ps max_paths} {
  set resized {}
  set tried {}
  foreach pass {1 2 3} {
    set count 0
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
    # names first: a path object is stale once timing is updated after an edit
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
      lappend work [get_full_name [get_property $path endpoint]] $cells
    }
    foreach {endpoint_name cells} $work {
      foreach name $cells {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [get_cells $name]
        set endpoint [get_pins $endpoint_name]
        set cell [get_property $inst ref_name]
        if {![regexp {^([A-Z0-9]+x)([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $cell -> stem drive suffix flavour]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILL|DECAP)} $stem]} continue
        # the next larger drive of the same function and flavour that the flow allows
        set next ""
        foreach candidate [get_lib_cells -quiet */${stem}*_ASAP7_75t_$flavour] {
          set candidate_name [get_name $candidate]
          if {![regexp "^${stem}(\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" $candidate_name -> size]} continue
          if {$size <= $drive} continue
          set barred 0
          foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate_name]} {
              set barred 1
            }
          }
          if {$barred} continue
          if {$next eq "" || $size < [lindex $next 0]} {
            set next [list $size $candidate]
          }
        }
        if {$next eq ""} continue
        set slack_before [eco_endpoint_slack $endpoint]
        set worst_before [sta::worst_slack_scene [sta::find_scene slow] max]
        replace_cell $inst [lindex $next 1]
        set slack_after [eco_endpoint_slack $endpoint]
        set worst_after [sta::worst_slack_scene [sta::find_scene slow] max]
        if {$slack_after > $slack_before + 0.2 && $worst_after >= $worst_before - 0.05e-12} {
          dict set resized $name $cell
          incr count
        } else {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        }
      }
    }
    puts [format "eco: path sizing pass %d: %d cells upsized on %d paths, worst SS setup %.1f ps" $pass $count \
      [llength $paths] [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
    if {$count == 0} break
  }
  return $resized
}
