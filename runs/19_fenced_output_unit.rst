============================================================
Run 19: output unit fenced, output registers without gates
============================================================

Run 17 placed at -104.4 ps, set by the ``level_ready`` input of an output unit placed 250 um from its pins, and
its tree (run 17b) stopped at -509.6 ps on the clock gate of the output register, whose enable that input forms.
Run 18 fenced the unit beside the level pins and moved the worst path to the descriptor intake's accept enable.
This run took three changes together through synthesis and placement:

- The descriptor intake (``uvtx_desc_in``, commit d6e38aa) writes each free slot from the port at every edge and
  shows the head slot through a pointer, so the downstream accept steers the pointer and two count flags and no
  longer the enable of 96 data registers.
- Synthesis keeps a hold mux on the level and RD result output registers (``flow/synth.tcl``, e7d7182), in place
  of a clock gate whose enable the port's ready forms. The netlist has 1,919 clock gates against 1,921.
- A hook before the first global placement fences the output unit into an exclusive region at the east edge
  (``flow/fences.tcl``, 390dd55): 24.03 x 46.44 um at (485.08, 183.06) um, three times the unit's 370.9 um2 with
  scan flops, with its top at the top of the east pin band.

The butterfly operand keep of 5d4f916 was in the RTL too. The build is the tree of commit 365c8e4, at 8 threads.
A second placement of the same floorplan without the fence (19b, 7 threads) stands as the comparison.

Synthesis and global placement
==============================

Synthesis gave 548,390 cells, 512,173 without buffers and ties, and 85,080 flops (552,920, 516,481 and 84,727
in run 17). Global placement passed its check (``0 failed``), and on its database the floorplan check passed and
``signoff run --early`` passed lock, placement, exceptions, constrained and sdc.

Placement
=========

The setup repair started at -425.4 ps on 9,542 endpoints and ended at -60.3 ps with 1,310 endpoints below zero,
in 2,654 s. Legalization then lost 67.5 ps on one endpoint::

    final |      51 |    4591 |      728 |      0 |   234 |    +0.1% |  -60.260 |   -44839.2 |   -24681.4 |   1310 | u_inv_row/g_lane\[1\].u_lane.rot_x\[10\]$_DFF_P_/D

.. list-table:: Detailed placement, SS, ``func``, ideal clocks (``3_6_check_place.txt`` and a census)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
     - Run 19b, no fence
   * - setup WNS and TNS
     - -104.4 ps, -12.7 ns
     - -127.8 ps, -22.7 ns
     - -666.8 ps, -747.1 ns
   * - endpoints below -47 ps
     - 15
     - 51
     - not counted
   * - worst endpoint
     - ``u_out/level_valid``
     - ``u_out/spare_count[0]``
     - ``u_out/level_end``
   * - hold at SS and FF, ideal clocks
     - 12.5 ps, -4.9 ps
     - 13.0 ps, -4.9 ps
     - 12.3 ps, -5.4 ps
   * - setup at FF
     - +27.0 ps
     - +148.2 ps
     - -439.3 ps
   * - standard cells, SLVT share
     - 559,381, 0.6%
     - 552,611, 0.7%
     - 554,380, 0.2%

Without the fence the output registers, now loaded through a hold mux by ``level_ready``, sat as far from their
pins as in run 17 and the repair stopped at -675.5 ps on them. The fence is therefore kept. No path of the
descriptor intake is among the 1,261 negative endpoints of run 19.

The 51 endpoints below -47 ps fall in three classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - output buffer spare count, through a chain of 32 rebuffer cells
     - 3
     - -127.8
   * - output buffer spare count to the cost unit's ``adv``, through the scheduler
     - 1
     - -81.2
   * - lanes: rotation accumulator to output register (16 in the inverse column pass), butterfly operand to
       rotation or work register, and others
     - 46
     - -60.1
   * - scheduler record count to head record
     - 1
     - -58.5

The worst path runs from the output buffer's spare count back to itself through 32 single-load ``rebuffer``
cells of 21 ps each, which the setup repair left in series. With the 32 cells removed from the run 19 database
(``remove_buffers`` by name, placement parasitics) that endpoint reads +145.1 ps and the WNS -75.0 ps. The
placement repair now removes such chains of four or more and repairs again (commit ae745bc); that stage
has not been rerun.

The second class is structural. With the output unit at the east edge, the level buffer's full flag crossed the
die to the scheduler at the west edge, and the advance enable that the scheduler formed from it crossed back to
the cost unit::

     2    4.4   58.6   78.2   78.2 v u_out/spare_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1    8.5   59.5   26.9  172.3 v u_sched/_13200_/Y (NOR2x2_ASAP7_75t_SL)
     1   22.2   35.4  168.6  383.3 v u_sched/wire5984/Y (BUFx16f_ASAP7_75t_SL)
     ...
                13.6    0.0  973.2 v u_cost/adv$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

Commit 935c322 forms the enable at the top from the scheduler's request and the two full flags, which changes
no cycle (the bench passes all fifteen items with the same figures). It has not been synthesized or placed.

The lane endpoints are those of run 17 at a larger count (46 against 9, worst -60.1 against -52.0 ps): the
repair left 1,310 endpoints below zero, against 852, and one placement of each does not separate the effect of
the fence from the variation of the placement.

Run 19c: the chain removal on the placed database
=================================================

The chain search and the second repair of ae745bc were run on the run 19 placed database in a session of their
own (4 threads, the flow's dont-use list and ``scan_en`` false path), followed by ``detailed_placement``. They
found and removed the 32 cells, and the repair took the worst slack from -75.0 to -32.5 ps with one endpoint below
zero::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -75.019 |   -42659.3 |   -22486.4 |   1262 | u_cost/adv$_SDFF_PP0_/D
    final |       9 |     565 |      109 |      0 |    35 |    +0.0% |  -32.494 |   -22055.0 |      -32.5 |      1 | u_cost/adv$_SDFF_PP0_/D

After legalization the WNS was -79.2 ps and the TNS -0.33 ns, with one endpoint below -47 ps, the cost unit's
advance register through the scheduler. The next are two other advance registers (-42.8 and -39.6 ps), and
every lane endpoint is above -11 ps::

    u_cost/adv$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  892.0  971.1  -79.2 (VIOLATED)
    u_out/adv$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  891.8  934.7  -42.8 (VIOLATED)
    adv$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  892.0  931.7  -39.6 (VIOLATED)
    u_inv_transpose/adv$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  892.2  903.4  -11.1 (VIOLATED)
    u_inv_col/g_lane[3].u_lane.rot_y[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  869.4  879.4  -10.0 (VIOLATED)

This database is a trial on a legalized placement, not the flow's result, since the flow runs the repair before
legalization. It shows that the lane endpoints of run 19 were left by the repair stopping on the chain, and that
what remains is the advance enable that 935c322 reshapes. Run 20 takes main (5e6ee8b) through placement with
both changes.

Run 19d: clock tree
===================

The tree step of the committed flow ran on the run 19 placement (``make cts``, 8 threads, 101 minutes). The
clock report (``4_clock_report.txt``, placement parasitics) gives register branch means at SS of 848.2 to 872.4 ps
(24 ps apart, against 18 ps in run 17b), skew inside the free branch of 167.8 ps (265.2 ps in run 17b) and at most
178.0 ps inside a gated branch (inverse row pass). The eight SRAM clock pins arrive at 859.6 to 861.2 ps, 6 to 8 ps
after the free registers.

The output register's clock gate is gone, and with it the run 17b worst path. Setup repair after the tree (the
worst 2% of the endpoints, as in earlier runs) now stops at a root clock gate's enable::

    final |      13 |    1757 |       72 |      4 |    19 |    +0.0% | -431.671 |  -204064.2 |  -381911.6 |   9667 | u_cg_recon/u_icg/ENA

The root gates stand beside the clock pin, so their clock arrives at the start of the tree, while the register
that forms their enable is clocked at the full latency of about 850 ps. Hold repair put in 16,368 buffers (1.3%
of the area) and left -187.2 ps at a scan input of the inverse transpose (``rd_first1``), against -243.9 ps after
17,782 buffers in run 17b.

.. list-table:: After the tree and repair, SS, ``func``, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 17b
     - Run 19d
   * - setup WNS, endpoint TNS
     - -509.6 ps, -343 ns
     - -431.7 ps, -382 ns
   * - worst setup endpoint
     - output register's clock gate
     - root clock gate of the reconstruction unit
   * - hold WNS, hold buffers
     - -243.9 ps, 17,782
     - -187.2 ps, 16,368
   * - register branch means, free branch skew
     - 897.7 to 916.1 ps, 265.2 ps
     - 848.2 to 872.4 ps, 167.8 ps

The root gates' enable needs one more register stage clocked near the root, fed a cycle earlier, which changes
where the advance decision is made. That has not been designed.

Not run
=======

The floorplan check and ``signoff run --early`` were run on the global placement only. Scan, reset, SLVT and
idle power checks were not run on the run 19d tree database. Timing at TT and in the
shift mode were not read. The layout picture of the README (``runs/layout_placed.png``) is this run's placed
database, written by ``scripts/layout_image.tcl``; the fence is the outlined box at the east edge below the
SRAM row.
