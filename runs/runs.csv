run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_first_lanes8,2026-12-23,656cd03,synthesis,-125.0,-18117.7,-,-,-,111697,21223.5,first full synthesis at LANES = 8; slack by ideal clocks and fan-out wires before buffering
