# GSU repair settings, shared by the stages after the clock tree

# Hold repair aims past zero because sign-off extracts the routed wires and reads each corner alone.
set hold_margin 10

# Setup repair aims 10 ps past zero too, since the threshold ECO on the routed database is the last step that can
# mend setup, and the B stepping's reroute moves neighbouring wires.
set setup_margin 10
set repair_tns_percent 10
set hold_buffer_percent 10

# The critical-path threshold swap that opens setup repair ran for over 12 minutes at iteration 0 on about 2,100
# failing endpoints without a step, and with every endpoint in reach one repair ran 25 minutes without
# finishing. Repair is held to the worst tenth of the endpoints and a number of steps, each about a second here;
# it still swaps thresholds path by path.
set setup_repair_options {-skip_crit_vt_swap -skip_gate_cloning -max_iterations 400 -verbose}
