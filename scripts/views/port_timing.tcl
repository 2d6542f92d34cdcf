# Port slacks, flat or through the block model

foreach name {VIEWS_LIBS VIEWS_SDC VIEWS_CORNER VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "port timing: $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set flat [expr {![info exists ::env(VIEWS_MODEL)]}]
file mkdir $out

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# Read the routed block, or the wrapper around its model
if {$flat} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  set name flat
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design fulton_eq_wrapper
  read_sdc $::env(VIEWS_SDC)
  set name model
}
puts "port timing: $name at $corner, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Write the worst setup and hold slack of every port that a path starts or ends at
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $out/$name.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set timed 0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  # Skip the clocks and the ports that case analysis holds
  if {$port_name in $clock_ports} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  set direction [get_property $port direction]
  set slacks {}
  foreach side {max min} {
    # Take an output's slack over clocked paths only. The feed-throughs from the reset pins to the
    # handshake masks have a set_max_delay -ignore_clock_latency bound, which a model does not carry.
    if {$direction == "output"} {
      set paths [find_timing_paths -from [all_clocks] -to $port -path_delay $side -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    } else {
      set slack [get_property $port slack_$side]
    }
    if {$slack == "" || abs($slack) > 1e20} {
      lappend slacks -
    } else {
      lappend slacks [format %.2f $slack]
    }
  }
  if {$slacks != {- -}} {
    incr timed
  }
  puts $table "$port_name\t$direction\t[join $slacks \t]"
}
close $table
puts "port timing: $timed of [llength [get_ports *]] ports timed, written to $out/$name.tsv"

# Write the wrapper's constraints from the flat ones
# Each reference pin becomes its clock arrival at this corner, as flat timing takes it: the latest for
# a -max delay and the earliest for a -min delay, of inputs and outputs alike. The derates stay,
# because the model holds the delays without them.
if {$flat} {
  write_sdc -no_timestamp $out/effective.sdc
  set source [open $out/effective.sdc]
  set wrapper [open $out/wrapper.sdc w]
  set arrivals {}
  while {[gets $source line] >= 0} {
    if {[regexp {^current_design} $line]} {
      puts $wrapper "current_design fulton_eq_wrapper"
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*?)\}\] (.*)$} $line -> command delay middle pin rest]} {
      set side [expr {[string match *-max* $middle] ? "max" : "min"}]
      if {![dict exists $arrivals $pin $side]} {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set found {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          lappend found [[$paths next] arrival]
        }
        $paths finish
        set arrival [sta::time_sta_ui [expr {$side == "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]]
        dict set arrivals $pin $side $arrival
        puts "port timing: reference $pin, $side arrival [format %.2f $arrival] ps"
      }
      set arrival [dict get $arrivals $pin $side]
      # Outputs are captured outside, so their budget counts back from the reference arrival
      if {$command == "set_input_delay"} {
        set delay [expr {$delay + $arrival}]
      } else {
        set delay [expr {$delay - $arrival}]
      }
      set line "$command [format %.4f $delay] $middle $rest"
    }
    puts $wrapper $line
  }
  close $source
  close $wrapper
  puts "port timing: wrapper constraints written to $out/wrapper.sdc"
}
