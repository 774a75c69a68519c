# chn_cmd_valid without its port reset
# Expected failure: chn_cmd_valid
/^ *chn_cmd_valid <= 1'b0;$/d
