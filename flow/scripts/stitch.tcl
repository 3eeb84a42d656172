set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set row_pitch 2.16

set clk_net [[$block findBTerm clk] getNet]
set ref_net [[$block findBTerm ref_clk] getNet]

# FLOPS BY DOMAIN
# Synchronizers and reset synchronizers are plain flops, so no chain starts or ends on one.
set clk_flops {}
set ref_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set loc [$inst getLocation]
  set entry [list $inst [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
  if {[[$inst findITerm CLK] getNet] eq $ref_net} {
    lappend ref_flops $entry
  } else {
    lappend clk_flops $entry
  }
}
if {[llength $ref_flops] == 0 || [llength $clk_flops] < 100 * $chain_count} {
  utl::error FLW 930 "Unexpected scan flop counts: [llength $clk_flops] clk, [llength $ref_flops] ref_clk."
}

# Splits a list into parts of near-equal length.
proc split_even {items parts} {
  set total [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# ORDER
# Eight bands of equal count by height, each walked west and back east in an
# even number of sub-bands, so that every chain starts and ends at the east edge.
set chains {}
set bands [split_even [lsort -real -index 2 $clk_flops] $chain_count]
foreach band $bands {
  set y0 [lindex $band 0 2]
  set y1 [lindex $band end 2]
  set sub_count [expr {max(2, 2 * int(round(($y1 - $y0) / $row_pitch / 2.0)))}]
  set order {}
  set sub 0
  foreach sub_band [split_even $band $sub_count] {
    if {$sub % 2 == 0} {
      set sorted [lsort -real -decreasing -index 1 $sub_band]
    } else {
      set sorted [lsort -real -increasing -index 1 $sub_band]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    # Chain 7 visits the ref_clk flops where it turns at the west edge.
    if {$sub == 0 && [llength $chains] == $chain_count - 1} {
      lappend order ref_clk
    }
    incr sub
  }
  lappend chains $order
}

# CONNECTION
proc qn_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc join_si {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Frees a port from its net, removing a tie cell that drove only it.
proc release_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $name."
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  return $bterm
}

proc lockup_latch {block master name clock data entry} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
  set dbu [$block getDbUnitsPerMicron]
  $latch setLocation [expr {round([lindex $entry 1] * $dbu)}] [expr {round([lindex $entry 2] * $dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}

set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $map "# chain position instance domain"
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  # A buffer takes the port, on a net of the port's name, so that no port
  # meets logic unbuffered; it stands at the chain's first flop.
  set in_port [release_port $block "scan_in\[$chain\]"]
  set in_net [odb::dbNet_create $block [$in_port getName]]
  $in_port connect $in_net
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buf_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buf_${chain}_y]
  [$buffer findITerm Y] connect $previous
  foreach first $order {
    if {$first ne "ref_clk"} {
      $buffer setLocation {*}[$first getLocation]
      break
    }
  }
  $buffer setPlacementStatus PLACED
  set position 0
  foreach inst $order {
    if {$inst eq "ref_clk"} {
      # The ref_clk segment sits between two lockup latches, each clocked by
      # the launching clock and transparent while it is low, so that no ref_clk
      # flop drives a port and the tick toggle feeds only its own domain.
      set latch [lockup_latch $block $latch_master scan_lockup_${chain}_clk $clk_net $previous \
        [lindex [lsort -real -index 1 $ref_flops] 0]]
      puts $map "$chain $position [$latch getName] lockup"
      incr position
      set previous [[$latch findITerm Q] getNet]
      set toggle {}
      set divider {}
      foreach entry [lsort -real -index 2 [lsort -real -index 1 $ref_flops]] {
        if {[string match *tick_toggle* [[lindex $entry 0] getName]]} {
          lappend toggle $entry
        } else {
          lappend divider $entry
        }
      }
      set ref_sorted [concat $toggle $divider]
      foreach entry $ref_sorted {
        set ref_inst [lindex $entry 0]
        join_si $ref_inst $previous
        set previous [qn_net $block $ref_inst]
        puts $map "$chain $position [$ref_inst getName] ref_clk"
        incr position
      }
      set latch [lockup_latch $block $latch_master scan_lockup_${chain}_ref $ref_net $previous \
        [lindex [lsort -real -index 1 $ref_flops] end]]
      puts $map "$chain $position [$latch getName] lockup"
      incr position
      set previous [[$latch findITerm Q] getNet]
      continue
    }
    join_si $inst $previous
    set previous [qn_net $block $inst]
    puts $map "$chain $position [$inst getName] clk"
    incr position
  }
  # A buffer drives the port, on a net of the port's name.
  set out_port [release_port $block "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block [$out_port getName]]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "Scan chain $chain: $position cells."
}
close $map

# SUPPLIES OF THE NEW CELLS
set last_chain [expr {$chain_count - 1}]
set new_cells [list [$block findInst scan_lockup_${last_chain}_clk] [$block findInst scan_lockup_${last_chain}_ref]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend new_cells [$block findInst scan_out_buf_$chain] [$block findInst scan_in_buf_$chain]
}
foreach inst $new_cells {
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
