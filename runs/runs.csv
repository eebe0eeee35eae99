run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
link_port_synth_1,link_port,synthesis,,,,,,13727.0,link_port_synth_1.rst
link_port_floorplan_1,link_port,floorplan,,,,,,,link_port_floorplan_1.rst
link_port_place_1,link_port,detailed placement,-241.0,-55162.6,-5.8,,,14777.8,link_port_place_1.rst
link_port_place_2,link_port,detailed placement,-0.4,-1.4,-5.8,,,14783.0,link_port_place_1.rst
