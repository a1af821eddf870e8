run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
flow-stub,flow_stub_floorplan.rst,floorplan,,,,,,,stand-in core; detailed placement failed on the channel's partial blockage (348 cells) before the fix
flow-base-1,flow_first_placement.rst,detailed placement,-9.65,-10306.75,-0.66,,,1700027,die 3880x1550; 61% after scan; no setup repair; area script
flow-base-2,flow_abc_script.rst,placement repair,-2.14,-130.73,-0.01,,,1579045,die 4090x1630; area script; core_clk WNS -1.96
flow-speed-2,flow_abc_script.rst,placement repair,-1.93,-42.51,-0.01,,,1581467,die 4090x1630; delay script; core_clk WNS -1.54; raster outputs -1.93 before the tree
flow-base-3,flow_placed.rst,placement repair,-1.77,-25.79,0.00,,,1579807,die 4090x1630; delay script; core_clk WNS -0.30 TNS -1.8; 50.9%; raster outputs -1.77 before the tree
flow-base-3-cts,flow_cts_trial.rst,clock tree,-0.29,-1.54,0.05,,,,slow corner alone after the tree; raster setup +4.04 hold +0.92; the flow's two-corner session read raster_valid at -4.11
flow-base-4,flow_lanes1.rst,placement repair,-1.74,,0.01,,,1618229,LANES=1; die 3990x1600; 53% at global placement; core_clk WNS -1.47 (E5 net on a slow gate)
flow-base-5,flow_lanes1.rst,placement repair,-2.31,,0.00,,,1623200,SLEW_MARGIN 40 and raster latency estimate; 45-buffer rebuffer chain behind e3_multiply
flow-base-6,flow_lanes1.rst,placement repair,-2.02,-28.43,0.00,,,1622901,e3_colour_w registered; core_clk WNS -0.09 TNS -0.47; raster outputs -2.02 before the tree
flow-base-7,,placement repair,-2.02,-28.43,0.00,,,1622901,repeat of flow-base-6 with this session's checkout; same figures
flow-base-7-cts,,clock tree,-0.20,-0.50,0.05,,,1748089,slow corner alone after the tree; 5 buffers of macro clock lead; 56 chained rebuffers removed; 90 hold cells
release-1,flow_release1.rst,sign-off,-5.77,-444.0,-1.22,0,8,1088479,make signoff at 76e2516; die 4010x1600; 53.5% at GP; DRT 0 violations; 178 nets detoured over 500 um; signoff 16 passed 14 failed
release-2,flow_release2.rst,sign-off,-1.02,-15.83,-0.14,0,0,1063091,clean clone of 14e16bf; corridors 240 and 120 um; DRT 0; DRC and LVS clean; IR 0.997% at 100.3 mW; signoff 23 passed 6 failed
closure-1,flow_closure1.rst,route repair,0.10,,0.01,0,0,,clean clone of e43d724 staged by hand; repair stage of 03c1dc6 with useful skew; flow extraction at slow corner in the repair session; sign-off not run; 68 nets over 500 um beyond HPWL
closure-1-signoff,flow_closure1.rst,sign-off,-0.42,-1.11,0.046,0,0,1093330,make signoff on closure-1 at 08302b4; signoff 24 passed; failed crossings and record; open slack clocks electrical routing; link port skew 0.81; IR 1.11% at 101.2 mW
closure-2,flow_closure2.rst,sign-off,-0.318,-0.53,-0.065,0,0,1095720,closure-1's first repair round plus the fill round at 0632ec4 staged by hand; signoff 25 passed; failed clocks (stale pending row); open slack electrical routing; IR 1.12% at 101.9 mW; port skew and crossings pass
closure-4,flow_closure4.rst,fill repair,-0.30,,-0.02,0,0,,clean clone of 3b43e43 with the 82b0ef6 repair scripts; first round ended at +0.30 on estimates and the fill round extracted -0.30 (24-cell rebuffer chain); port group rebuild finished; stopped in the fill round
release-3,flow_release3.rst,sign-off,0.215,,0.046,0,0,1113180,make signoff in a clean clone; layout by the scripts of 5826090 (repair stage restarted on the routed database); signoff 26 passed; failed rtl and electrical; open routing (tool row); IR VDD 1.05% VSS 1.12% at 101.9 mW
release-3-eco,flow_release3.rst,sign-off,0.215,,0.046,0,0,,metal-only ECO of RASTER_CTRL.word_order on release-3 (spares at 98.5 and 103.1 um, 0 cells changed, XOR clean); signoff firebug-eco 27 passed; failed electrical; open routing (tool row)
closure-5,flow_closure5.rst,global route,-0.307,,,24450,,,clean clone of 889a4ea at 12 threads; sort unit in the west end column after global placement (no routability inflation); overflow 24,450 at the 20th extra iteration; stopped; slack is the clock tree's after repair
closure-6,flow_closure5.rst,placement,,,,44,,,clean clone of 37f1023 (end-column density cap) at 6 threads; routability inflation +1.14%; overflow is a scratch global route on its global placement (closure-5's placement: 24,849); ended with the session in placement repair
release-4,flow_release4.rst,sign-off,0.165,,0.021,0,0,1113810,make signoff in a clean clone of 37f1023 at 8 threads; signoff 26 passed; failed grid and ir (supply pins of the 23 SRAM input buffers on no net); electrical and rtl pass; open routing (tool row); stopped after the sign-off
release-5,flow_release5.rst,sign-off,0.165,,0.021,0,0,1113810,make signoff in release-4's clone pulled to f2bc015 (restarted at the repair stage); signoff 28 passed; open routing (tool row); grid and ir pass; own layout checks pass (VDD 1.35% VSS 1.46% composed)
release-5-eco,flow_release5.rst,sign-off,0.165,,0.021,0,0,,metal-only ECO of RASTER_CTRL.word_order on release-5 (spares at 72.3 and 73.5 um, 0 cells changed, XOR clean); signoff firebug-eco 28 passed; open routing (tool row)
release-6,flow_release6.rst,sign-off,0.165,,0.021,0,0,1113810,make signoff in a clean clone of ebdd929 at 8 threads; signoff 27 passed; open routing (tool row); lock not applicable in the clone (signoff lock passed there); own layout checks pass; same figures as release-5 with the new front-end fill
release-7,flow_release7.rst,sign-off,0.098,,0.025,0,0,1115650,make signoff in a clean clone of 3727c15 (OVERFLOW fix) at 12 threads; fill round stopped on RSZ-3006 and went on at 5f38abc; signoff 27 passed; failed clocks (port_skew shift slow 1.689 ns at history_data[19] after 10 useful-skew stages); open routing (tool row)
release-9,flow_release9.rst,sign-off,-0.021,,0.051,0,0,1115295,make signoff at 12 threads from release-8 placement (same stage inputs as release-7) with decap top-up at 434ac23 and repair/GRT changes at ba81c15; signoff 27 passed; failed slack (setup -0.021 ns at history_data[22] func and bist slow); open routing (tool row); port skew 1.107 ns
release-10,flow_release10.rst,sign-off,0.086,,0.051,0,0,1115315,make signoff at 40f507e at 12 threads restarted in the release-9 build folder at the setup skew ECO (history_data[22] one clock stage); signoff OPEN 28 passed; open routing (tool row); port skew 1.136 ns; ECO sign-off OPEN 28 passed (setup +0.086 hold +0.051); ECO netlist sims and handoff pass
release-11,flow_release11.rst,sign-off,0.086,,0.051,0,0,1115315,clean make signoff of 8cddac2 (flow inputs as at 40f507e) at 12 threads in 4 h 42 min; same 5_route.odb and 6_final.odb md5 as release-10 and same recorded figures; signoff OPEN 28 passed; open routing (tool row); ECO sign-off OPEN 28 passed; ECO netlist sims and handoff pass; own layout checks on the ECO database pass (25fe6d7)
cts-final,flow_cts_sizing.rst,clock tree,-0.309,,-0.036,,,,release-11 placement through the tree step with the load-sized tree (buf_4 root and leaves, buf_8 trunk, no dummy loads); clock power 13.6 mW against 35.0 mW (typical, data still, placement parasitics); 7 buf_16 in the trees against 2317; hold cells 1171 against 1002; slack from flow-clock-tree (setup slow, hold fast)
power-1,flow_power1.rst,detailed route,-0.81,,,0,0,,gated RTL and load-sized tree (7b4074c with post_cts.tcl of fc28cc2) to the first detailed route and the route repair's first rounds; signoff power on the routed database before repair: core 59.94 mW peak 13.87 drain 11.95 idle (1.0: 93.20 70.41 69.47); tree stage setup -0.20 hold +0.05 (slow); not signed off
power-2,flow_power1.rst,global route,-0.161,-0.4,0.051,0,,,power-1 placement with the gated subtrees balanced after the tree (flow/gate_balance.tcl of e71629a: 16 gates clocked from earlier nets); tree stage setup -0.15 TNS -1.48 hold +0.01 (slow flow-timing) 379 hold cells; global-route repair WNS -0.161 TNS -0.4 (power-1 -0.997 -60.5; release 1.0 -0.509 -11.1); stopped after global route; not signed off
release-12 start 1,flow_release12.rst,clock tree,,,0.05,,,,clean make signoff of 95fc27b stopped by hand after the tree step: shift-mode setup -33.01 ns on the scan input link_d[4] to spi_regs request_data[1] (about 140 hold cells from the SCD multicycle's 160 ns hold edge between link_clk and spi_clk; fixed in d921334); signoff crossings failed on the same netlist (u_link_por_sync first stage before a lockup latch; fixed in d825c96); gatesim 24/24 and netlist simulations passed
release-12 start 2,flow_release12.rst,global route,,,,,,,clean make signoff of d825c96 stopped by hand at global route after own timing sessions on its tree read BIST port registers 1.89 ns after the mean and 82 typical-corner clock pins over 150 ps (placement estimate); fixes f7a7fe3 (BIST on the free clock) and 63dd0b0 (far sinks; slow drivers; two-way gate balance; link test mux)
release-12 start 3,flow_release12.rst,clock tree,,,,,,,clean make signoff of 63dd0b0 stopped in its tree step on EST-0104 after gate_balance moved a pin by odb; fixed in 14eebd7
release-12,flow_release12.rst,detailed route,-0.521,-12.9,0.050,0,,,clean make signoff of 14eebd7 at 12 threads; tree step as the tree trial (same 4_1_cts.odb sha1); global-route repair figures; stopped in the first route repair round (port_clocks: a port group on two trees; fixed in 0f4c664); signoff on its detailed route before repair: clocks fail (typical clock pin slew 237 ps with 30 pins over; shift port skew 1.712 ns) and core power 63.39 mW peak 18.22 drain 16.15 idle
gated-1,flow_release14.rst,clock tree,-1.109,-35.4,0.050,,,,clean make signoff of 1291532 (release 1.1 line with the three repairs) at 12 threads; tree step setup -1.109 TNS -35.4 with 2625 + 236 hold cells; stopped there on check_placement (decap_topup_0 between row segments; fixed in 7b8087d) with 13 squares of 100 um without decap and no free gap
release-14,flow_release14.rst,sign-off,0.248,0,0.051,0,0,1105479,clean make signoff of ef64172 (release 1.0.1) at 12 threads; tree -0.088 and 807 hold cells; global-route repair -0.197 TNS -2.4; route repair rounds on extraction -0.60 then +0.20; no skew ECO stage; firebug SIGNOFF OPEN 28 passed open routing (tool row); 101.65 mW; IR 1.14%; port skew 1.011 ns
release-15,flow_release15.rst,sign-off,0.197,0,0.051,0,0,1102845,make signoff of branch release-1.0.2 (release 1.0.2) at 12 threads; resumed from the tree step after 8cd35db and f259ed1 (decap top-up) and from the chip GDS after fb070ce (ECO patch); tree -0.111 and 654 hold cells; global-route repair -0.494 TNS -5.4; route repair rounds on extraction -1.07 then +0.06; no skew ECO stage; firebug SIGNOFF OPEN 28 passed open routing (tool row); 102.23 mW; IR 1.16%; port skew 1.084 ns
