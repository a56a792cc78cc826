run,commit,queue_depth,stage_reached,wns_ns,tns_ns,clk_wns_ns,hold_ns,overflow_edges,drc_count,cell_area_um2,cells
place-1,8e57319,8,placement,-2.726,-233.022,-2.726,-0.189,118,not routed,501709,25569
place-2,8e57319,8,placement,-1.110,-2.219,0.760,-0.189,64,not routed,498906,25350
place-3,8e57319,8,placement,-1.018,-2.034,0.660,0.002,15,not routed,496745,25265
place-4,8e57319,12,placement,-0.976,-1.953,0.550,-0.280,18,not routed,559082,27296
place-5,e7459da,8,placement,-0.915,-1.830,0.760,-0.280,754,not routed,497902,25225
place-6,e7459da,8,placement,-0.884,-1.769,0.760,-0.180,79,not routed,494830,25174
place-7,d4bf1d9,8,placement,-0.986,-1.972,0.770,-0.561,183,not routed,494050,25153
place-8,d4bf1d9,8,placement,-0.802,-1.604,0.470,-0.516,403,not routed,488355,24815
place-9,d4bf1d9,12,placement,-1.411,-2.821,1.020,-0.541,16,not routed,554537,27108
place-10,d4bf1d9,12,placement,-0.973,-1.944,0.700,-0.589,8,not routed,554493,27070
place-11,30abb42,8,placement,-0.818,-1.635,0.550,-0.509,306,not routed,488536,24839
place-12,599c2da,8,placement,-1.191,-2.381,1.080,-0.528,1,not routed,492443,24976
place-13,599c2da,12,placement,-0.993,-1.986,1.200,-0.549,0,not routed,556027,27234
place-14,188102a,12,placement,0.953,0.000,0.953,-0.551,10,not routed,553514,27080
route-1,b21b306,12,routed and GDS,0.574,0.000,0.574,0.076,0,0,579378,28828
signoff-1,8f1e387,12,routed and signed off (fail),-0.238,-1.080,0.574,0.076,0,0,579378,28828
route-2a,8f1e387,12,routed (Metal1 open),-0.074,-0.660,0.491,0.089,not recorded,10,not recorded,not recorded
route-2b,8f1e387,12,routed (Metal1 open and the notch row cut),0.335,0.000,0.335,0.098,0,0,582782,29249
route-3,aa52112,12,routed and signed off (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
route-4,88040de,12,routed and signed off (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
eco-1,60162d6,12,ECO routed and signed off (fail: frozen and record; slow and fast at 1.10 times nominal RC),0.819,0.000,0.819,0.079,not recorded,0,583308,29325
eco-2,659bdbf,12,ECO routed and signed off (fail: record only),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
route-5,900ca28,12,routed and signed off (fail: lock against an outdated copy),0.741,0.000,0.741,0.080,2,0,579481,28969
eco-3,900ca28,12,ECO routed and signed off (fail: lock against an outdated copy),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.0 slc,88478ab,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
release-1.0 slc_eco,88478ab,12,ECO routed and signed off at release (pass),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
rev-b-1,950a892,12,routed and signed off (fail: power 15.88 mW, record),0.943,0.000,0.943,0.073,2,0,596007,30089
rev-b-2,4b4f91a,12,routed and signed off (fail: record),0.532,0.000,0.532,0.075,0,0,566722,26737
route-6,8949b09,12,routed and signed off (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
eco-4,8949b09,12,ECO routed and signed off (pass),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
rev-b-3,8949b09,12,routed and signed off (pass),0.532,0.000,0.532,0.075,0,0,566722,26737
release-1.1 slc,30e8637,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
release-1.1 slc_eco,30e8637,12,ECO routed and signed off at release (pass),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.1 slc_rev_b,30e8637,12,routed and signed off at release (pass),0.532,0.000,0.532,0.075,0,0,566722,26737
route-7,824d5f6,12,routed and signed off (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
eco-5,5e238be,12,ECO routed with decap and GDS fill and signed off (pass),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
rev-b-4,5e238be,12,routed with decap and GDS fill and signed off (pass),0.532,0.000,0.532,0.075,0,0,566722,26737
release-1.2 slc,03d89f7,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
release-1.2 slc_eco,03d89f7,12,ECO routed with fill and signed off at release (pass; density run open on listed rules),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.2 slc_rev_b,03d89f7,12,routed with fill and signed off at release (pass; density run open on listed rules),0.532,0.000,0.532,0.075,0,0,566722,26737
rev-c-1,9c257a0,12,routed and signed off at 7.407 ns (fail: M1.b at the notch corner; no record row),0.451,0.000,0.451,0.065,1,1,572380,not recorded
rev-c-3,a5cb3d1,12,routed with the notch box before global route and signed off (fail: setup -0.007 ns),-0.007,-0.007,-0.007,0.062,1,0,574410,not recorded
rev-c-4,e792b02,12,routed with the notch box before detailed route and signed off (pass; clk skew 0.168 ns open),0.466,0.000,0.466,0.061,1,0,572376,26993
rev-c-5,18d2c45,12,routed with the clock skew ECO and signed off (pass; clk skew 0.132 ns),0.466,0.000,0.466,0.070,1,0,572204,26993
release-1.3 slc,a37535d,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
release-1.3 slc_eco,a37535d,12,ECO routed with fill and signed off at release (pass; density run open on listed rules),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.3 slc_rev_b,a37535d,12,routed with fill and signed off at release (pass; density run open on listed rules),0.532,0.000,0.532,0.075,0,0,566722,26737
release-1.3 slc_rev_c,a37535d,12,routed with fill and the clock skew ECO and signed off at release (pass; density run open on listed rules),0.466,0.000,0.466,0.070,1,0,572204,26993
rev-d-1 trial A,uncommitted,12,placement (L on D2's east end; no channel AB blockage),0.661,0.000,0.661,-0.467,2020,not routed,not recorded,not recorded
rev-d-1 trial B,4f9d471,12,placement,0.615,0.000,0.615,-0.461,90,not routed,not recorded,not recorded
rev-d-1,4f9d471,12,routed (fails the power goal at 8.478 mW),0.384,0.000,0.384,0.074,30,0,578532,27850
rev-d-2,8b87aa7,12,routed with fill and signed off but the record (pass; power 7.417 mW),0.521,0.000,0.521,0.053,36,0,575203,27866
release-1.4 slc,8cfc370,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,2,0,579481,28969
release-1.4 slc_eco,8cfc370,12,ECO routed with fill and signed off at release (pass; density run open on listed rules),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.4 slc_rev_b,8cfc370,12,routed with fill and signed off at release (pass; density run open on listed rules),0.532,0.000,0.532,0.075,0,0,566722,26737
release-1.4 slc_rev_c,8cfc370,12,routed with fill and the clock skew ECO and signed off at release (pass; density run open on listed rules),0.466,0.000,0.466,0.070,1,0,572204,26993
release-1.4 slc_rev_d,8cfc370,12,routed with fill and signed off at release (pass; density run open on listed rules),0.521,0.000,0.521,0.053,36,0,575203,27866
rev-e-1 trial A,uncommitted,12,routed (margin without the keep-out; the router used the west strip as a channel),-0.035,0.000,-0.035,0.094,224,0,not recorded,not recorded
rev-e-1 trial B,32e3324,12,routed (fails the power goal at 7.659 mW; clk skew 0.317 ns at slow),0.517,0.000,0.517,0.021,224,0,568930,not recorded
rev-e-2,d3a71e1,12,routed with fill; SIGNOFF OPEN on the power goal (7.680 mW) alone,0.533,0.000,0.533,0.034,not recorded,0,568054,not recorded
release-1.5 slc,e40068f,12,routed and signed off at release (pass),0.741,0.000,0.741,0.080,not recorded,0,579481,28969
release-1.5 slc_eco,e40068f,12,ECO routed with fill and signed off at release (pass; density run open on listed rules),0.369,0.000,0.369,0.080,not recorded,0,583308,29325
release-1.5 slc_rev_b,e40068f,12,routed with fill and signed off at release (pass; density run open on listed rules),0.532,0.000,0.532,0.075,not recorded,0,566722,26737
release-1.5 slc_rev_c,e40068f,12,routed with fill and the clock skew ECO and signed off at release (pass; density run open on listed rules),0.466,0.000,0.466,0.070,not recorded,0,572204,26993
release-1.5 slc_rev_d,e40068f,12,routed with fill and signed off at release (pass; density run open on listed rules),0.521,0.000,0.521,0.053,not recorded,0,575203,27866
release-1.5 slc_rev_e,e40068f,12,routed with fill; fails the release bars on the open power goal (7.680 mW) alone; density run open on listed rules,0.533,0.000,0.533,0.034,not recorded,0,568054,27084
repair-1 slc,b268821,12,routed; sign-off fails on one M1.b marker at the notch corner,0.264,0.000,0.264,0.087,not recorded,1,577634,28578
repair-1 slc_eco,b268821,12,ECO routed with fill; sign-off fails setup on the read bus and one SRAM input's slew,-0.102,-0.116,-0.102,not recorded,not recorded,not recorded,not recorded,not recorded
repair-1 slc_rev_d,b268821,12,routed with fill; power 7.606 mW over the goal and clk skew 0.262 ns at slow,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded
repair-1 slc_rev_e,b268821,12,routed with fill; power 7.894 mW over the goal and clk skew 0.226 ns at slow,0.101,0.000,0.101,0.052,not recorded,not recorded,not recorded,not recorded
repair-3 slc,7af8b53,12,routed and signed off (pass),0.238,0.000,0.238,0.087,not recorded,0,577634,28578
repair-3 slc_eco,7af8b53,12,ECO routed with fill and signed off (pass; density run open on listed rules),0.278,0.000,0.278,0.085,not recorded,0,583068,29217
repair-3 slc_rev_b,7af8b53,12,routed with fill and signed off (pass; density run open on listed rules),0.554,0.000,0.554,0.027,not recorded,0,573180,27267
repair-3 slc_rev_c,7af8b53,12,routed with fill and the clock skew ECO and signed off (pass; density run open on listed rules),0.247,0.000,0.247,0.051,not recorded,0,578280,27891
repair-3 slc_rev_d,7af8b53,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.162,0.000,0.162,0.069,not recorded,0,581991,29024
repair-3 slc_rev_e,7af8b53,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.132,0.000,0.132,0.070,not recorded,0,572548,28054
handshake-2 slc,491933d,12,routed and signed off (pass),0.771,0.000,0.771,0.081,not recorded,0,584649,29074
handshake-2 slc_eco,491933d,12,ECO routed with fill and signed off (pass; density run open on listed rules),0.352,0.000,0.352,0.083,not recorded,0,592242,29873
handshake-2 slc_rev_b,491933d,12,routed with fill and signed off (pass; density run open on listed rules),0.968,0.000,0.968,0.055,not recorded,0,574927,27335
handshake-2 slc_rev_c,491933d,12,routed with fill and the clock skew ECO and signed off (pass; density run open on listed rules),0.020,0.000,0.020,0.049,not recorded,0,576976,27547
handshake-2 slc_rev_d,491933d,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.305,0.000,0.305,0.078,not recorded,0,573178,27494
handshake-2 slc_rev_e,491933d,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.086,0.000,0.086,0.073,not recorded,0,566619,27113
qualified-2 slc,203a407,12,routed and signed off (pass),0.554,0.000,0.554,0.080,not recorded,0,588065,29495
qualified-2 slc_eco,203a407,12,ECO routed with fill and signed off (pass; density run open on listed rules),0.258,0.000,0.258,0.088,not recorded,0,592008,29891
qualified-2 slc_rev_b,203a407,12,routed with fill and signed off (pass; density run open on listed rules),0.768,0.000,0.768,0.050,not recorded,0,569745,26801
qualified-2 slc_rev_c,203a407,12,routed with fill and the clock skew ECO and signed off (pass; density run open on listed rules),0.485,0.000,0.485,0.042,not recorded,0,583709,27843
qualified-2 slc_rev_d,203a407,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.248,0.000,0.248,0.076,not recorded,0,569809,27630
qualified-2 slc_rev_e,203a407,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.179,0.000,0.179,0.085,not recorded,0,570836,27690
settings-1 slc_rev_b,32e1669,12,routed with fill; electrical failed (a 2.64 ns slew and s_axi_bready without a port buffer),0.548,0.000,0.548,0.061,not recorded,not run,not recorded,not recorded
settings-1 slc_rev_e,32e1669,12,routed with fill and the clock sizes and skew ECO and routed repair; slack failed,-0.013,-0.013,-0.013,0.070,not recorded,not run,not recorded,not recorded
settings-3 slc,1065ae0,12,routed and signed off (pass),0.512,0.000,0.512,0.082,not recorded,0,583324,29104
settings-3 slc_eco,1065ae0,12,ECO routed with fill and signed off (pass; density run open on listed rules),0.392,0.000,0.392,0.081,not recorded,0,586989,29437
settings-3 slc_rev_b,1065ae0,12,routed with fill and routed repair and signed off (pass; density run open on listed rules),0.784,0.000,0.784,0.056,not recorded,0,573196,27105
settings-3 slc_rev_c,1065ae0,12,routed with fill and the clock skew ECO and signed off (pass; density run open on listed rules),0.072,0.000,0.072,0.069,not recorded,0,584999,28459
settings-3 slc_rev_d,1065ae0,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.107,0.000,0.107,0.057,not recorded,0,576575,28158
settings-3 slc_rev_e,1065ae0,12,routed with fill and the clock sizes and skew ECO and routed repair and signed off (pass; density run open on listed rules),0.100,0.000,0.100,0.070,not recorded,0,578572,28749
