# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL"} {
  utl::error FLW 10 "port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]

# Collect the plain flops
# DFFHQN and DFFLQN have the same pins as the first three of SDFH and SDFL (CLK, D, QN).
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} $name -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
}

# Replace each by its scan twin under the same name
# swapMaster needs identical pin lists, so the flop is rebuilt: the scan master has SE and SI on top.
# SE joins scan_en now, and SI stays open until the chains are stitched after global placement.
set swapped [dict create]
foreach flop $flops {
  lassign $flop inst scan_name
  set master [$db findMaster $scan_name]
  if {$master == "NULL"} {
    utl::error FLW 11 "scan master $scan_name is not loaded"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  dict incr swapped $scan_name
}

# Report the swap
set total 0
foreach scan_name [lsort [dict keys $swapped]] {
  set count [dict get $swapped $scan_name]
  incr total $count
  puts [format "Scan swap: %6d %s" $count $scan_name]
}
puts "Scan swap: $total flops now scan flops"

# Join the test enables of the synthesized clock gates to scan_en
# Synthesis ties them low, which would hold the registers behind a closed gate still during shift.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net == $scan_en_net} {
    continue
  }
  set tie_driven 0
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie_driven 1
      }
    }
  }
  if {!$tie_driven} {
    utl::error FLW 13 "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr joined
}
puts "Scan swap: $joined clock-gate test enables joined to scan_en"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    puts "Scan swap: tie cell [$inst getName] has no load left and is removed"
    odb::dbInst_destroy $inst
  }
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[1-3]_} $name]} {
    utl::error FLW 12 "flop [$inst getName] ($name) was not swapped"
  }
}
