# SWAP FLOPS
# Each flop of the plan is rebuilt on its scan twin under the same name and
# in the same region. SCE joins the scan enable at once, and SCD is left open
# until the chains are stitched after the first placement.
set block [flow_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach {inst twin} [scan_plan] {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
  incr swapped
}

puts "scan: $swapped flops replaced by scan flops"

# TEST ENABLES OF INFERRED CLOCK GATES
# Clock gates that synthesis added come with their test enable tied low.
# Outside the TAP they join the scan enable, so that every flop behind them
# is clocked while the chains shift.
set opened 0
foreach gate [flow_instances_of sg13g2_slgcp_*] {
  set enable [$gate findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable_net} {
    continue
  }
  set tied 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  lassign [scan_clock_root [$gate findITerm CLK]] root inverted muxed
  if {!$tied || (!$muxed && $root in $scan_excluded_clocks)} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable_net
  incr opened
}
puts "scan: $opened inferred clock gates joined to the scan enable"
