run,commit,queue_depth,stage_reached,wns_ns,tns_ns,clk_wns_ns,hold_ns,overflow_edges,drc_count,cell_area_um2,cells
place-1,8e57319,8,placement,-2.726,-233.022,-2.726,-0.189,118,not routed,501709,25569
place-2,8e57319,8,placement,-1.110,-2.219,0.760,-0.189,64,not routed,498906,25350
place-3,8e57319,8,placement,-1.018,-2.034,0.660,0.002,15,not routed,496745,25265
place-4,8e57319,12,placement,-0.976,-1.953,0.550,-0.280,18,not routed,559082,27296
place-5,e7459da,8,placement,-0.915,-1.830,0.760,-0.280,754,not routed,497902,25225
place-6,e7459da,8,placement,-0.884,-1.769,0.760,-0.180,79,not routed,494830,25174
