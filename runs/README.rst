====
Runs
====

One row for each run that decided something, failed ones included. Each run has a short record beside this file.
Slack is at SS in ``func`` unless a row says otherwise. Area is the standard-cell area from the run's report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - ef23cb3 (see record)
     - synthesis
     -
     -
     -
     -
     -
     - 80,119
     - 01_first_synthesis.rst
   * - 02a, timing- and routability-driven
     - ef23cb3 netlist, settings before 9df670e
     - detailed placement
     - -1,228
     - -12,560
     - -11.6
     - 9.6% of tiles at the last routability check
     -
     - not read
     - 02_first_placement.rst
   * - 02b, wirelength-driven
     - ef23cb3 netlist, settings of 9df670e
     - detailed placement
     - -1,812
     - -20,478
     - -4.3
     - not read
     -
     - not read
     - 02_first_placement.rst
   * - 03, synthesis settings
     - a25580a RTL, settings of f5be738
     - synthesis
     - -372 at synthesis, ideal clocks
     - -4,163
     -
     -
     -
     - 84,427
     - 03_synthesis_settings.rst
   * - 04, pipelined RTL
     - 2400a33
     - synthesis
     - -459 at synthesis, ideal clocks
     - -864
     -
     -
     -
     - 81,531
     - 04_pipelined_rtl.rst
   * - 05, clock tree and global route trial
     - 02a database, flow of d8f1cce
     - global route (trial, repair bounded)
     - not read
     -
     - -251 after 22,000 hold buffers (repair stopped)
     - 418,010 edges, one congestion iteration (M2 216,493, M4 167,476)
     -
     - not read
     - 05_clock_tree_trial.rst
   * - 06, placement of the pipelined RTL
     - 2400a33 netlist, flow of b108b80
     - detailed placement
     - -867
     - -4,440
     - -5.7 (FF, ideal clocks)
     - not read
     -
     - not read
     - 06_pipelined_placement.rst
   * - 07, controller lookups placed, CI dry run
     - e19e6e8 netlist, flow of 974c08f
     - detailed placement
     - -885
     - -2,978
     - -7.3 (FF, ideal clocks)
     - not read
     -
     - not read
     - 07_controller_placement.rst
   * - 08, registered unit boundaries placed
     - 8f4164b
     - detailed placement
     - -601
     - -2,363
     - -7.2 (FF, ideal clocks)
     - not read
     -
     - 84,146 at synthesis
     - 08_registered_boundaries.rst
   * - 09, work-bank word placement (third size attempt)
     - c59df33 netlist, outline of this run
     - detailed placement
     - -474
     - -2,515
     - 0.3 (FF, ideal clocks)
     - not read
     -
     - 80,211 at synthesis
     - 09_word_placement.rst
   * - 10, clock tree with root gates first
     - 07 database, flow of 974c08f with new tree hooks
     - clock tree (trial, repair skipped)
     - not read
     -
     - -450 before repair, 35,897 endpoints under 10 ps
     -
     -
     - not read
     - 10_clock_tree.rst
   * - 11, trial pass from the clock tree
     - 08 database, flow of 8f4164b
     - global route (lost with the machine)
     - not read
     -
     - not read
     - not read
     - not read
     - not read
     - 11_trial_pass.rst
   * - 12, first full pass
     - f8d390c netlist, flow of 95ab1c1
     - global route
     - -478 placed; -402 after the tree and repair (placement parasitics)
     - -2,114 placed; -2,194 after the tree
     - -170 after 47,202 hold buffers
     - none after eight extra congestion iterations (64 after five)
     - not reached
     - 80,457 at synthesis; +3.7% in hold repair
     - 12_first_full_pass.rst
   * - 13, detailed route of the run 12 database
     - f8d390c netlist, flow of 95ab1c1
     - detailed route, first iteration (out of memory at 47.3 GB, 8 threads)
     - not read
     -
     - not read
     - none (global route of run 12)
     - not reached
     - not read
     - 13_routed_pass.rst
   * - 14, merged RTL placed
     - 2085b7d netlist, flow of 277026a
     - detailed placement
     - -491 placed, ideal clocks
     - -1,958
     - 12.5 (SS), -5.9 (FF), ideal clocks
     - not read
     - not reached
     - 80,292 at synthesis
     - 14_merged_rtl_leaf_chains.rst
   * - 14a, tree with scan chains by clock leaf
     - 14 database, flow of 277026a
     - clock tree and repair
     - -420 after the tree and repair (placement parasitics)
     - -2,237
     - -411 after 18,018 hold buffers (transpose SRAM inputs)
     - not read
     - not reached
     - +1.4% in hold repair
     - 14_merged_rtl_leaf_chains.rst
   * - 14b, SRAM access gates on a leaf each
     - 14 database, hook of this run
     - clock tree, stopped in the hook (gates 214 to 372 um from their leaf)
     - not read
     -
     - not read
     -
     -
     -
     - 14_merged_rtl_leaf_chains.rst
   * - 14c, SRAM access gates on the net above their leaf
     - 14 database, hook of this run
     - clock tree, stopped in hold repair
     - -432 after the tree and repair (placement parasitics)
     - -2,246
     - -509 before hold repair (transpose SRAM inputs)
     -
     -
     -
     - 14_merged_rtl_leaf_chains.rst
   * - 15, cell mapping of ``u_inv_row`` alone
     - 2085b7d RTL, Yosys and ABC by hand
     - synthesis of one unit, four mappings
     -
     -
     -
     -
     -
     - 18,003 to 18,862 (one unit)
     - 15_sram_clock_branch.rst
   * - 15, SRAM clock branch
     - 2085b7d netlist, flow of 1c716e6
     - clock tree and repair
     - -491 placed; -444 after the tree and repair (placement parasitics)
     - -1,958 placed; -2,291 after the tree
     - -152.6 after 17,231 hold buffers (scan input); +47.3 at the SRAM inputs
     - not read
     - not reached
     - 80,292 at synthesis; +1.4% in hold repair
     - 15_sram_clock_branch.rst
   * - 15b, branch balance in two passes
     - 2085b7d netlist, flow of fa8a1d8
     - clock tree and repair
     - -441 after the tree and repair (placement parasitics)
     - -2,237
     - -169.8 after 18,092 hold buffers (scan input); +35.6 at the SRAM inputs
     - not read
     - not reached
     - +1.4% in hold repair
     - 15_sram_clock_branch.rst
   * - 16, cell cost of the lane parts and timing census
     - 2085b7d RTL, Yosys and ABC by hand; run 15 placement
     - synthesis of single modules; timing of the placed database
     - -490.8 placed (10,876 endpoints below -47 ps)
     - -1,958
     -
     -
     -
     - 38,456 cells in one lane; 3,438 in one product
     - 16_floor_and_repair.rst
   * - 16, setup repair at placement
     - 2085b7d netlist, flow of 3128618
     - detailed placement
     - -97.0
     - -291
     - no miss at SS (ideal clocks)
     -
     -
     - +0.1% in repair; SLVT 1.32% of the cells
     - 16_floor_and_repair.rst
   * - 16b, tree step with the balance on the trunk rule
     - 2085b7d netlist, flow of dff8854
     - clock tree and repair
     - -351 after the tree and repair (placement parasitics)
     - -905
     - -199.0 after 18,762 hold buffers (scan input)
     - not read
     - not reached
     - +1.5% in hold repair; SLVT 2.05%
     - 16_floor_and_repair.rst
   * - 17, registered lane selects and port buffers at their pins
     - fe32bc3 RTL, flow of e02e100
     - detailed placement
     - -104.4 (15 endpoints below -47 ps)
     - -12.7
     - 12.5 at SS, -4.9 at FF (ideal clocks)
     -
     -
     - +0.1% in repair; SLVT 0.6%; 552,920 cells after synthesis
     - 17_lane_selects.rst
   * - 17b, tree step with three balance passes
     - fe32bc3 RTL, flow of e02e100 with the tree hook of 9048c80
     - clock tree and repair
     - -509.6 after the tree and repair (placement parasitics)
     - -343 (endpoint TNS)
     - -243.9 after 17,782 hold buffers (scan input)
     - not read
     - not reached
     - +1.4% in hold repair; branch means 897.7 to 916.1 ps at SS
     - 17_lane_selects.rst
   * - 18, output unit fenced beside the level pins (trial, not adopted)
     - fe32bc3 RTL, flow of e02e100 with a fence hook
     - detailed placement
     - -151.2 (127 endpoints below -47 ps, none at the output unit)
     - -33.2
     - not read
     -
     -
     - SLVT 0.7%
     - 18_output_fence.rst
   * - 19, output unit fenced, output registers without clock gates
     - tree of 365c8e4 (RTL of d6e38aa, flow of 390dd55)
     - detailed placement
     - -127.8 (51 endpoints below -47 ps; -75.0 with a 32-cell rebuffer chain removed)
     - -22.7
     - 13.0 at SS, -4.9 at FF (ideal clocks)
     -
     -
     - +0.1% in repair; SLVT 0.7%; 548,390 cells after synthesis
     - 19_fenced_output_unit.rst
   * - 19b, the run 19 floorplan without the fence (trial)
     - as run 19, 7 threads, fence hook left out
     - detailed placement
     - -666.8 (``u_out/level_end``)
     - -747.1
     - 12.3 at SS, -5.4 at FF (ideal clocks)
     -
     -
     - SLVT 0.2%
     - 19_fenced_output_unit.rst
   * - 19c, rebuffer chain removed and repaired again on the run 19 placed database (trial)
     - run 19 database, chain search and repair of ae745bc
     - detailed placement
     - -79.2 (one endpoint below -47 ps, the cost unit's advance register)
     - -0.33
     - not read
     -
     -
     - +0.0% in repair
     - 19_fenced_output_unit.rst
   * - 19d, tree step on the run 19 placement
     - tree of 365c8e4, flow of 390dd55
     - clock tree and repair
     - -431.7 after the tree and repair (placement parasitics)
     - -382 (endpoint TNS)
     - -187.2 after 16,368 hold buffers (scan input)
     - not read
     - not reached
     - +1.3% in hold repair; branch means 848.2 to 872.4 ps at SS
     - 19_fenced_output_unit.rst
   * - 19e, tree step on the run 19 placement with delays ahead of the root gates and chains in tree order
     - tree of 365c8e4, clock scripts of a025ae5
     - clock tree and repair
     - -321.7 after the tree and repair (placement parasitics, scan input)
     - -872.8 (endpoint TNS)
     - +10.0 after 12,748 hold buffers
     - not read
     - not reached
     - +1.0% in hold repair; branch means 856.2 to 881.2 ps at SS
     - 19e_gates_after_delays.rst
   * - 20, started on fddd809, rebuilt from synthesis on c8bbc60 by its stage keys
     - c8bbc60
     - stopped in detailed placement as a repeat of run 21
     - -165.1 before legalization, as run 21
     -
     -
     -
     -
     -
     - 21_enable_register.rst
   * - 21
     - c8bbc60 (tree with the clock scripts of a025ae5)
     - clock tree and repair
     - -157.4 placed; -284.7 after the tree and repair (placement parasitics)
     - -13.7 placed; -552.4 after the tree (endpoint TNS)
     - 11.5 placed at SS, -5.6 at FF; -615.9 after 16,464 hold buffers, on a crossing that the chain restitch made
     - not read
     - not reached
     - 554,489 cells placed, 0.7% SLVT; branch means 998.3 to 1,016.2 ps at SS
     - 21_enable_register.rst
   * - 21a, second setup repair on the run 21 legal placement (trial of 8a2b030)
     - c8bbc60
     - detailed placement
     - -156.8, one endpoint below -47 ps
     - -0.16
     -
     -
     -
     -
     - 21_enable_register.rst
   * - 22
     - d8cc222 with the placement hooks of 8a2b030
     - detailed placement
     - -3.3
     - -0.009
     - 12.8 at SS, -4.2 at FF (ideal clocks)
     -
     -
     - 553,411 cells, 0.8% SLVT
     - 22_local_enable_joins.rst
   * - 23, tree step on the run 22 placement with the restitch fixed
     - a4da13d clock scripts on the run 22 placement
     - clock tree and repair, global route
     - -223.0 (``scan_out[5]``), 3,687 functional endpoints below -47
     - -408.5
     - no endpoint below 0 at SS or FF, 15,938 hold buffers
     - none at global route (nine extra iterations)
     -
     - 591,074 cells, 1.26% SLVT
     - 23_tree_after_restitch_fix.rst
   * - 24, root cells held at the clk pin through placement
     - d8cc222 with the placement hooks of 533d7ef
     - detailed placement
     - 0.0
     - 0.0
     - 9.8 at SS, -2.0 at FF (ideal clocks)
     -
     -
     - 553,494 cells, 0.8% SLVT
     - 24_root_cells_at_pin.rst
   * - 24, first tree step (clock scripts of 4ac52c3)
     - run 24 placement
     - stopped in the design rule repair after the restitch (RSZ-3006)
     -
     -
     -
     -
     -
     -
     - 24_root_cells_at_pin.rst
   * - 24, second tree step (clock scripts of 2deabb8)
     - run 24 placement
     - clock tree and repair
     - -185.9, 750 functional endpoints below -47
     - -141.7
     - -116.2 at SS (110 endpoints below 0; 228 with SS and FF), 14,732 hold buffers
     -
     -
     -
     - 24_root_cells_at_pin.rst
   * - 25, detailed route of the run 23 global route
     - run 23 database, 14 threads, swap added
     - detailed route, first iteration; stopped in the second, no database written
     - not read
     -
     - not read
     - none (global route of run 23)
     - 314,591 router violations after the first iteration
     -
     - 25_detailed_route.rst
   * - 24, trial on the tree database: delay on the scan input after the early register, then hold repair
     - run 24 tree database, script outside the flow
     - clock tree and repair
     -
     -
     - none below 0 at SS; 30 endpoints at FF, worst -31.1
     -
     -
     -
     - 24_root_cells_at_pin.rst
   * - 26, rotated plane ring, re-read queue of 16
     - 7abc2ed
     - clock tree and repair
     - -133.8 placed (resid_valid into the skid buffer); -321.0 after the tree (placement parasitics)
     - -0.36 placed; 6,326 endpoints below 0, 761 below -47 after the tree
     - -64.4 after 1,795 hold buffers (repair); func: -105.2 at SS (20 endpoints), -152.5 at FF (2,980)
     -
     -
     - 81,805 at synthesis
     - 26_rotated_ring.rst
   * - 27, skid buffer entries off the resid_valid port
     - d6ec200 RTL, flow of 9ae3852; global route of cf4b6bf
     - detailed route, one iteration; final database and GDS; sign-off in part
     - 0.0 placed; -117.4 after the tree (repair, flow constraints); func: -127.3 at SS, -100.4 with the SI false path
     - 0.00 placed; func after the tree: 4,889 endpoints below 0, 354 below -47
     - -19.9 after 6,651 hold buffers (repair); func: -0.7 at SS (2 endpoints), -27.7 at FF (238)
     - none (second attempt; the first, with 6898a8f's adjustments, was stopped with 881 gcells after ten extra
       iterations)
     - 321,607 router violations after one iteration; deck 11,372 markers beyond a stock block's, 227,192 in
       stock rules
     - 81,839 at synthesis
     - 27_skid_buffer_port.rst
   * - 28, plane buffer records decoded ahead, placement repair margin
     - 3e43c3f
     - detailed placement; tree step ended with its session, no database
     - 0.1 placed
     - 0.00
     - 12.5 (SS), -6.8 (FF), ideal clocks
     -
     -
     - 82,190 at synthesis
     - 28_records_and_margin.rst
   * - 29, clock gate test enables tied in synthesis
     - 97b4ed9 RTL, with the synthesis and scan changes of 04f3d84 from commits that did not land
     - detailed placement, ended with its session
     -
     -
     -
     -
     -
     - 82,190 at synthesis
     - 30_tied_gate_enables.rst
   * - 30, clock gate test enables tied in synthesis, port register clocks
     - 97b4ed9 RTL; placement with the flow of 484b33f, tree step of 3a575ca (the first attempt stopped with
       EST-0104, the second with its session)
     - clock tree with repair; global route (see record)
     - 9.5 placed; -97.4 after the tree (func, placement parasitics)
     - 0.00 placed; -52.6 after the tree, 3,431 endpoints below 0
     - 10.5 (SS), -2.6 (FF), ideal clocks; -40.2 (SS) and -42.5 (FF) after the tree
     - 0 at global route (2 congested gcells after fifteen extra iterations)
     -
     - 82,190 at synthesis
     - 30_tied_gate_enables.rst
