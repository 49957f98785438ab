# a pulse width limit above the full-rate clock's half period, which every receive tree pin must miss
set_min_pulse_width 450 [get_clocks {lnk_clk_full lnk_clk_half}]
