set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# ASAP7 scan flops only have QN, so only DFFHQN flops are swapped and the
# polarity of every functional path is kept. SI is joined to the flop's own QN
# until the chains are stitched, which gives each output the load of one chain
# link. Synchronizer flops stay plain so that no chain starts or ends on them.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_(pwr_fail|tick)_sync[./]} $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops to scan flops."
