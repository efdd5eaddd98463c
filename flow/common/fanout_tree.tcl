# BISECTION
proc bisect_loads {loads fanout_limit span_limit} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout_limit && $width + $height <= $span_limit} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout_limit $span_limit] \
    [bisect_loads [lrange $sorted $half end] $fanout_limit $span_limit]]
}

# Loads of a net, followed through the buffers that earlier repair put on it. The buffers
# and their nets are removed, and the loads are joined to the net itself.
proc collect_loads {net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$inst getITerms] ne "" && [[$inst findITerm Y] getNet] ne "NULL"} {
      set below [[$inst findITerm Y] getNet]
      lappend loads {*}[collect_loads $below]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# TREE
# Each leaf buffer drives at most fanout_limit loads within a span of span_limit um, and
# each level above at most fanout_limit buffers of the level below within span_growth
# times that level's span. One buffer at the port drives the top level.
proc build_fanout_tree {net_name buffer_masters fanout_limit span_limit {span_growth 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout_tree: no net $net_name"
  }

  # loads as {iterm x y} in um
  set loads {}
  foreach iterm [collect_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm getNet] ne $net} {
      catch {$iterm disconnect}
      $iterm connect $net
    }
    lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set load_count [llength $loads]

  # The last level has one buffer, which stands at the port.
  set level 0
  set buffer_count 0
  while {1} {
    set master [[ord::get_db] findMaster [lindex $buffer_masters [expr {min($level, [llength $buffer_masters] - 1)}]]]
    set clusters [bisect_loads $loads $fanout_limit [expr {$span_limit * pow($span_growth, $level)}]]
    set next_loads {}
    set cluster_index 0
    foreach cluster $clusters {
      set name "${net_name}_tree${level}_$cluster_index"
      set buffer [odb::dbInst_create $block $master $name]
      set cluster_net [odb::dbNet_create $block ${name}_out]
      set x 0.0
      set y 0.0
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $cluster_net
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      if {[llength $clusters] == 1 && [llength [$net getBTerms]] == 1} {
        set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      }
      [$buffer findITerm Y] connect $cluster_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend next_loads [list [$buffer findITerm A] $x $y]
      incr cluster_index
      incr buffer_count
    }
    puts "fanout_tree: $net_name level $level, [llength $next_loads] [$master getName] over [llength $loads] loads"
    set loads $next_loads
    incr level
    if {[llength $clusters] == 1} {
      break
    }
  }
  puts "fanout_tree: $net_name has $buffer_count buffers in $level levels over $load_count loads"
  global_connect
}
