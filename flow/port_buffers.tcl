# Input buffers at the pins
#
# The block's Liberty model gives each input the capacitance of everything on the port's net, as one
# lumped load. Where the first cell behind a pin sits far inside the block (placement and the timing
# repairs pull it toward its sinks), the driver outside sees that wire as a lumped load and reads
# more delay than the distributed wire gives in the flat layout. On the layout of commit c7ff93e
# the model then read up to 7.0 ps more input hold slack than the flat layout at SS (bin_sym, whose
# first cell stood 96 um from its pin, and scan_in[13], 89 um), beyond the views check's 6 ps.
#
# Every input except the clocks whose farthest sink lies more than 10 um from its pin gets a buffer
# at the pin, which drives the net's old loads. The short net from the pin to the buffer is marked
# dont_touch, so that the later repairs put nothing between them; the buffer itself may be resized.
# This runs before global routing, after every repair that moves or replaces port cells at placement
# and after the clock tree.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_reach 10.0

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT"} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set net [$bterm getNet]
  if {$net == "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$inst_box xMin] - $pin_x) + abs([$inst_box yMin] - $pin_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest <= $port_buffer_reach} continue
  # The nearest point of the core to the pin; legalization moves it onto a site
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set port_net [[$block findBTerm $name] getNet]
  set_dont_touch [get_nets [$port_net getName]]
  lappend port_buffers [format "%s:%.1f" $name $farthest]
}
utl::info FLW 41 "Port buffers: [llength $port_buffers] inputs buffered at their pins: $port_buffers"

detailed_placement
check_placement -verbose
