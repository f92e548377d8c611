set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same connections. SI takes the D net until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match "DFF*" $master_name] && ![string match "DLL*" $master_name] && ![string match "DHL*" $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    lappend kept [$inst getName] $master_name
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}

# UNSCANNED FLOPS
# Only the two release stages of home_reset_sync may stay off the chains. They
# are the only flops with an asynchronous clear, and an unscanned flop of any
# other kind stops the flow.
set synchroniser {}
foreach {name master_name} $kept {
  if {[string match "DFFASRHQN*" $master_name]} {
    lappend synchroniser $name
  } else {
    error "scan swap: $name ($master_name) has no scan equivalent"
  }
}
if {[llength $synchroniser] != 2} {
  error "scan swap: expected the two reset synchroniser stages unscanned, found [llength $synchroniser]: $synchroniser"
}

puts "Scan swap: $swapped flops now SDFH, unscanned synchroniser stages: $synchroniser"
