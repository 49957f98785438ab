# clock nets are estimated on M5 and above, where they are routed
set_wire_rc -clock -layer M5
