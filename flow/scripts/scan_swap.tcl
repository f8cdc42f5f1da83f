# SCAN FLOP SWAP
# Every flop becomes its scan twin (SDFH for DFFHQN, SDFL for DFFLQN). The
# stock scan_replace fails on this kit, so the swap is done on the database.
# Flops with an asynchronous reset (the reset synchronisers) have no scan twin
# and are left as they are. SE goes to scan_en, and SI loops back to the
# flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
utl::info FLW 910 "Swapped $swapped flops for scan flops."

# CLOCK GATES OF SYNTHESIS
# Gates that synthesis inserted have SE tied low. Each goes to scan_en, so
# that its registers shift, and a tie cell left without a load is removed.
# Gates of the RTL already have SE on scan_en.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL"} continue
  set tie ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
    } else {
      incr loads
    }
  }
  if {$tie eq ""} continue
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr joined
  if {$loads == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 911 "Joined $joined clock gates of synthesis to scan_en."
