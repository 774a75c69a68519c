# CTRL.enable without its reset value
# Expected failure: core_req_ready
/^ *enable <= 1'b1;$/d
