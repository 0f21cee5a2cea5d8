# func arrivals from the sign-off report of the release run of release 3.0 (commit e1a936c, SIGNOFF PASS), by make dropin-arrivals SIGNOFF_OUT=<its sign-off folder>
clock,corner,arrival_ns
clk_core,slow_1p08V_125C,1.664947
clk_core,typ_1p20V_25C,1.050393
clk_core,fast_1p32V_m40C,0.705361
clk_reg,slow_1p08V_125C,1.013263
clk_reg,typ_1p20V_25C,0.647599
clk_reg,fast_1p32V_m40C,0.440376
