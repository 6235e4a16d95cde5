# Bad case of flat-timing: a bound that no path from the feed's output register can meet
set_max_delay 50 -to [get_ports fdo_valid]
