# Clock wire estimate

# Price clock wires as M5, where the tree is routed. The platform's clock
# estimate of about 51 ohm/um is almost three times the 19 ohm/um of M5, and
# the tree builder would balance and size the tree for wires it never gets.
set_wire_rc -clock -layer M5
puts "clock_wires: clock wires estimated on M5"
