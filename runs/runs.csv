run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,notes
place-standin,uncommitted,place,,,,,,54606,stand-in units; scan chains 5 and 6 mixed apb_clk flops into core chains
place-pipes3,uncommitted,place,-547.8,-1056396,-12.0,0.099,,79501,PIPES 3; 239380 cells; 68.7% placed; worst global route cell 107%
place-pipes1,uncommitted,place,-238.5,-252869,-10.1,0.099,,56477,PIPES 1; 131532 cells; 67.3% placed; SLVT 17.7%; worst global route cell 107%
cts-pipes1,uncommitted,cts,-164.5,-195287,0.8,,,56477,PIPES 1; tree skew 136 ps on core_clk; worst path ras_ready to packet pool ce_in; 146845 cells; 70.1%
