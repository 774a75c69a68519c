# Written by scripts/clock_power_by_kind.py from run 24's build/signoff/gsu/power; mW
kind,cells,internal,switching,leakage,total
upper,71,0.534,0.684,0.003,1.220
leaf,334,1.307,2.138,0.007,3.452
delay,753,0.927,0.869,0.003,1.798
gate,750,0.925,0.729,0.035,1.689
sram,14,0.065,0.236,0.000,0.302
other,41,0.129,0.008,0.001,0.137
all,1963,3.886,4.663,0.049,8.599
