foreach name {SPARE_ODB SPARE_LIST SPARE_MAP SPARE_REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set."
  }
}
if {$::env(SPARE_REVISION) ni {a0 a1}} {
  utl::error FLW 981 "SPARE_REVISION is $::env(SPARE_REVISION), not a0 or a1."
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE LIST
set cluster_of {}
set list [open $::env(SPARE_LIST)]
set number 0
while {[gets $list line] >= 0} {
  incr number
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(spare_\S+(\s+spare_\S+)*)\s*$} $line -> cluster cells]} {
    utl::error FLW 982 "$::env(SPARE_LIST) line $number is not a spare cluster: $line"
  }
  foreach name $cells {
    dict set cluster_of $name $cluster
  }
}
close $list
if {[dict size $cluster_of] == 0} {
  utl::error FLW 983 "No spare cells in $::env(SPARE_LIST)."
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $cluster_of [$inst getName]]} {
    utl::error FLW 984 "[$inst getName] is not in $::env(SPARE_LIST)."
  }
}

# STATE RULE
# A spare is free while each signal input other than SI, SE and CLK is on a
# net driven by a TIELO cell and no output has a functional load. Scan inputs
# do not count as loads, since the spare flops sit on the scan chains.
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "SIGNAL"}]
}

# Buffers that lead only to scan inputs are the chain's own hold buffers.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [functional_loads $out]] == 0} {
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

proc is_tie {inst} {
  return [string match TIELO* [[$inst getMaster] getName]]
}

proc used {inst} {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      if {[is_tie $inst]} {
        foreach load [functional_loads $net] {
          if {![dict exists $::cluster_of [[$load getInst] getName]]} {
            return 1
          }
        }
      } elseif {[llength [functional_loads $net]] > 0} {
        return 1
      }
    } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK} && ![tied_low $net]} {
      return 1
    }
  }
  return 0
}

set state {}
dict for {name cluster} $cluster_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "Spare $name is missing from the database."
  }
  dict set state $name [expr {[used $inst] ? "used" : "free"}]
}

# CHANGE OF EACH USED SPARE
# Used spares that share a net form a group. A group is named after the unit
# that drives its inputs, u_admit for the admission change and u_cfg for the
# sticky flag, followed back through top-level cells such as repair buffers.
# Loads are not followed, because a tapped register also drives other units,
# and shared units such as the reset synchronizer do not count. A group
# without a driven input, such as a used tie cell, is named after the unit of
# its loads.
proc pins_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [[$iterm getMTerm] getName] ni {SI SE CLK} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc unit_of {inst} {
  set name [$inst getName]
  return [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : ""}]
}

set used_spares [lsort [dict keys [dict filter $state value used]]]
set group_of {}
foreach name $used_spares {
  dict set group_of $name $name
}
proc root {name} {
  while {[dict get $::group_of $name] ne $name} {
    set name [dict get $::group_of $name]
  }
  return $name
}
foreach name $used_spares {
  foreach iterm [pins_of [$block findInst $name]] {
    foreach other [[$iterm getNet] getITerms] {
      set other_name [[$other getInst] getName]
      if {[dict exists $group_of $other_name]} {
        dict set group_of [root $other_name] [root $name]
      }
    }
  }
}
set groups {}
foreach name $used_spares {
  dict lappend groups [root $name] $name
}

set change_of_unit {u_admit admission u_cfg sticky}
set change {}
dict for {key members} $groups {
  set units {}
  set front {}
  foreach name $members {
    foreach iterm [pins_of [$block findInst $name]] {
      if {[$iterm isInputSignal] && ![tied_low [$iterm getNet]]} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      set source [driver_of $net]
      if {$source eq "" || [lsearch -exact $members [[$source getInst] getName]] >= 0} {
        continue
      }
      set unit [unit_of [$source getInst]]
      if {$unit ne ""} {
        dict set units $unit 1
        continue
      }
      foreach iterm [pins_of [$source getInst]] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  if {[dict size $units] == 0} {
    foreach name $members {
      foreach iterm [pins_of [$block findInst $name]] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set unit [unit_of [$load getInst]]
          if {[$load isInputSignal] && $unit ne ""} {
            dict set units $unit 1
          }
        }
      }
    }
  }
  set names [lsort [dict keys $units]]
  set known [lmap unit $names {expr {[dict exists $change_of_unit $unit] ? $unit : [continue]}}]
  if {[llength $known] != 1} {
    utl::error FLW 986 "Used spares [join $members {, }] are driven from units {$names}, which name no single A1 change."
  }
  foreach name $members {
    dict set change $name [dict get $change_of_unit [lindex $known 0]]
  }
}

if {$::env(SPARE_REVISION) eq "a0" && [dict size $change] > 0} {
  utl::error FLW 987 "A0 has [dict size $change] used spares, but every A0 spare must be free: [join [dict keys $change] {, }]."
}

# MAP
set out [open $::env(SPARE_MAP) w]
# The header names the sources from the project's root, not by the absolute
# paths of the machine that built the map.
set root "[pwd]/"
puts $out "# Generated by flow/scripts/spare_map.tcl from [string map [list $root {}] $::env(SPARE_ODB)] and [string map [list $root {}] $::env(SPARE_LIST)]: do not edit"
puts $out "# cell master cluster x_um y_um orient state change"
set counts {}
foreach name [lsort -dictionary [dict keys $cluster_of]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set flag [dict get $state $name]
  set label [expr {[dict exists $change $name] ? [dict get $change $name] : "-"}]
  puts $out [format "%s %s %s %.3f %.3f %s %s %s" $name [[$inst getMaster] getName] [dict get $cluster_of $name] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $flag $label]
  dict incr counts [expr {$label eq "-" ? $flag : "$flag for $label"}]
}
close $out
dict for {key count} $counts {
  utl::info FLW 988 "Spares $key: $count"
}
