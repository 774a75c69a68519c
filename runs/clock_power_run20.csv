# Written by scripts/clock_power_by_kind.py from build/signoff/gsu/power; mW
kind,cells,internal,switching,leakage,total
upper,70,0.525,0.678,0.003,1.206
leaf,326,1.298,2.142,0.007,3.447
delay,739,0.908,0.859,0.003,1.770
gate,750,0.925,0.728,0.035,1.689
sram,14,0.064,0.236,0.000,0.301
other,41,0.129,0.008,0.001,0.137
all,1940,3.849,4.651,0.049,8.549
