run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
trial_q8,6d5dfb0,aic_lane,synthesis,,,,,,6390,42966,trial_synthesis.rst
trial_q16,6d5dfb0,aic_lane,synthesis,,,,,,9064,58015,trial_synthesis.rst
