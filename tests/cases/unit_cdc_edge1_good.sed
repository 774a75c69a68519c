# Bench: gsu_cdc_tb
# A copy of the register handshake bench that expects a good answer to a clk-domain access taken at reg_clk
# edge 1 after rst_n rises, where the interface specification's table Register access around a clk reset
# gives an error with no effect
# Expected failure: access taken at edge 1 acknowledged
s/check(error, \$sformatf("%s: access taken at edge 1 acknowledged without error"/check(!error, $sformatf("%s: access taken at edge 1 acknowledged with error"/
