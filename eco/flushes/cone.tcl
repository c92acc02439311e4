# counter registers and the nets of the change
set counter_pins {event_flush/D}
for {set bit 0} {$bit <= 4} {incr bit} {
  lappend counter_pins "u_tracker.u_merge.flush_carry\\\[$bit\\\]/D"
}
set cone_nets {_15752_ _15753_ net1900 _21744_ net2128 net1937 _15764_ _15989_ _22491_}

proc cone_report {out title} {
  puts $out "\n$title"
  puts $out [format "design: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach name $::counter_pins {
    set pin [get_pins $name]
    puts $out [format "  %-44s setup %7.1f ps  hold %7.1f ps" $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach name $::cone_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    puts $out [format "  net %-40s setup %7.1f ps  %2d loads" $name \
      [get_property $driver slack_max] \
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
  }
}
