=====================================================
Run 16: lane cell cost, placement repair, clock balance
=====================================================

The pass engine plan rests on a cost model that gives a 20 x 16-bit Booth product tree 496 cells. No part of a
lane had been synthesized alone, so this run measured the parts of today's lane, and one product of each form,
with the flow's mapping: Yosys ``synth -noabc -booth`` with the Kogge-Stone adder map, the LVT flops, and ABC's
area script at a 943 ps target on the LVT and RVT cells, as in the run 15 mapping experiment. The RTL is that of
2085b7d, each module synthesized alone with the parameters of the inverse row pass (work words of 21 bits). Cell
counts include the buffers that ABC puts in.

.. list-table:: Parts of one lane, inverse row pass
   :header-rows: 1

   * - Part
     - Module
     - Cells
     - Flops
   * - lane with the level registers
     - ``uvtx_kernel_lane``
     - 38,456
     - 4,744
   * - lane without them (``SIDE`` = 0)
     - ``uvtx_kernel_lane``
     - 31,743
     - 3,090
   * - rotation unit, four Booth trees and their accumulators
     - ``uvtx_kernel_rot``
     - 12,290
     - 426
   * - constant multiplier by 2896, 5793 and 11586
     - ``uvtx_kernel_c32``
     - 2,253
     - 64
   * - one butterfly with its clamp
     - ``uvtx_kernel_bfy``
     - 1,578
     - 0
   * - pass controller
     - ``uvtx_kernel_ctrl``
     - 5,929
     - 803
   * - the whole pass (four lanes and the controller, flattened)
     - ``uvtx_inv_pass``
     - 154,767
     - 19,777

The arithmetic of a lane (rotation unit, constant multiplier, two butterflies) takes 17,699 cells. The level
registers take 6,713, and the bank, the input buffer, the output register, the operand selects and the control copy
take the remaining 14,044. Four such lanes and the controller give the 154,767 cells of the pass.

One product alone, as a registered 21 x 15-bit signed multiply, took 3,689 cells, and 3,438 without the Kogge-Stone
map. A half butterfly by two fixed constants (3784 and 1567, the 12-bit cospi[16] and cospi[48]) took 3,282 cells
through the multiply operator and 2,166 written as shifted sums, or 1,561 without the Kogge-Stone map. The cost
model's 496 cells a product tree is therefore about six times too low for this flow.

Floor
=====

The 8-point ADST sets the product rate (pass engine plan, Kernel work): 22 products a vector with three-product
rotations, one vector every 8 cycles in each lane, so 2.75 products a cycle a lane and 11 x ``LANES`` over the four
passes. At the measured 3,438 cells a product, and with the 90,553 cells of the units outside the passes in the run
14 netlist (``make unit-cells``, buffers and ties included):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Products a cycle
     - Cells in products
     - With the other units
   * - 2
     - 22
     - 75,600
     - 166,200
   * - 4
     - 44
     - 151,300
     - 241,800

Both figures leave out every bank, butterfly, buffer and controller, and both lie above the size check's 156,000
cells and the locked 104,000. A product whose constant is fixed costs about half as much, but a lane that runs
every kernel in time needs every constant on each tree. Digit-serial products were not tried. Full-adder cells
took at most 6% off the largest unit (run 15). With the flow's mapping no accepted lane count (2 to 6) meets the
cell limit, and the plan's estimate of 52,000 cells is below the products alone at two lanes.

Lane timing
===========

A census of the run 15 placement (placement parasitics, SS, ``func``, ideal clocks) found 13,404 endpoints with
negative slack and 10,876 below -47 ps, 10,683 of those inside the lanes:

.. list-table:: Endpoints below -47 ps inside the lanes
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst (ps)
   * - lane control register, bank word
     - 6,539
     - -490.8
   * - butterfly operand, bank word
     - 1,518
     - -400.1
   * - lane control register, butterfly operand
     - 663
     - -483.0
   * - lane control register, rotation operand
     - 489
     - -463.5
   * - lane control register, constant multiplier operand
     - 359
     - -454.5
   * - rotation accumulator, output register
     - 493
     - -276.5

The worst path starts at a butterfly coefficient bit of the lane's control register, selects and inverts the
operand, adds, clamps, and writes a bank word through the write select. Much of its delay is in small cells on
large loads, since no setup repair runs before the clock tree::

     3   21.4  277.2  159.2  159.2 ^ u_inv_row/g_lane[2].u_lane.ctl[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     5    8.7  151.7  149.8  309.0 v u_inv_row/_152304_/Y (NOR2x1_ASAP7_75t_L)
     ...
     5   15.6  193.5   84.0  968.5 ^ u_inv_row/_152643_/Y (NOR2x1_ASAP7_75t_L)
     8   21.4  237.8  156.8 1125.3 v u_inv_row/_152644_/Y (INVx1_ASAP7_75t_L)
    10   26.0  130.8  128.5 1253.8 v u_inv_row/_152645_/Y (BUFx2_ASAP7_75t_L)
     1    0.6   20.5  105.1 1358.8 v u_inv_row/_152646_/Y (AO32x1_ASAP7_75t_R)

The columns are fan-out, load (fF), slew, delay and arrival (ps). The adder ends at 885 ps, and the clamp's select
then takes 475 ps to fan out over the bits of the result and the write selects of the words. Outside
the lanes the worst are the global advance enable (``u_cost/cost_full`` to ``adv``, -302.5 ps) and the inverse
column controller's owner table (-271.9 ps).

A second butterfly stage would split that path. The kernel generator was run with a butterfly latency of two
cycles, and stopped::

    RuntimeError: bfy window overflow at cycle 10

At 8 points a lane starts a vector every 8 cycles, so each vector has an 8-cycle window on the butterflies, and
with the longer latency the 8-point kernels' butterflies no longer fit it. The stage therefore cannot be added
without new schedules and a new bank arrangement, which is the scope of the pass engine plan.

Setup repair on the placement
=============================

The census paths show small cells on large loads throughout. The flow had repaired only slew, capacitance and
fan-out before the tree, so the placed figure of runs 12 to 15 is that of the netlist as mapped. Two repairs were
run by hand on the run 15 placement, each followed by ``detailed_placement``, with the ``func`` constraints:

.. list-table::
   :header-rows: 1

   * - Repair
     - Time
     - Moves
     - WNS (ps)
     - TNS (ns)
   * - none (run 15)
     -
     -
     - -490.8
     - -1,958
   * - worst 5% of the failing endpoints
     - 607 s
     - 3,561 resized (3,356 of them to a faster threshold voltage), 275 buffers
     - -229.8
     - -1,230
   * - then all of them
     - 2,464 s
     - 8,010 resized (6,818 threshold voltage), 1,043 buffers
     - -101.9
     - -284

After the first repair the worst endpoints of every class in the lanes stood within 25 ps of each other (-205 to
-230 ps), and after the second the worst was a rotation operand fetch in ``u_inv_row``. The flow now runs the
repair over all failing endpoints on the global placement, ahead of legalization (``flow/place_repair.tcl``, the
``PRE_DETAIL_PLACE_TCL`` hook), and global placement is keyed apart from it so that a change of the repair does not
place the design again.

The flow was then run from the floorplan with the RTL of 2085b7d at 8 threads. Floorplan and global placement
repeat run 14. The repair took 3,879 s::

    final |       9 |    9141 |      684 |      4 |   414 |    +0.1% |  -79.000 |   -83330.8 |  -272636.4 |   8932 | u_fwd_col/g_lane\[0\].u_lane.rot_x\[4\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 9141 instances: 1323 up, 0 up match, 0 down, 7818 VT

.. list-table:: Detailed placement, SS, ``func``, ideal clocks
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - setup WNS and TNS
     - -490.8 ps, -1,958 ns
     - -97.0 ps, -291.1 ns
   * - endpoints below -47 ps (in the lanes)
     - 10,876 (10,683)
     - 2,158 (2,103)
   * - SLVT share
     - not read (0.0% in run 12)
     - 1.32% (7,291 of 551,253 cells)

The worst endpoints left are the operand fetch of every lane unit (-97.0 ps, a butterfly operand of ``u_fwd_col``),
the output register (-92.9 ps), the 4x4 output butterfly after the rotation accumulators (-83.4 ps) and the
butterfly's path into the bank (-82.1 ps). Outside the lanes the ``level_data`` outputs reach -75.8 ps and
``u_out`` -71.1 ps. The fetch select compares each word's address in the fetch cycle. Formed one-hot a cycle ahead
from the controller's next control word, it would leave the compare off these paths without a change of schedule.

SRAM and free branch balance
============================

Run 15b left the SRAM and free branches 62 and 45 ps earlier in the clock report than the hook's balance had
measured them. The hook's way of measuring, run on the run 15b tree database, gave the report's figures exactly
(785.1, 766.5 and 835.4 ps for the free, SRAM and quantizer branches), so the difference came from what changed
between the balance and the report. Two things did:

- The hook puts its trunk rule (double width and spacing) on the long nets at the top of each tree only after
  repair, and the estimate gives such a net half the resistance. With the rule taken off the 29 trunk nets of the
  run 15b database, the branches read 828.9, 796.8 and 840.2 ps, which matches the balance's 828 and 839 ps for the
  SRAM and quantizer branches. The SRAM branch is made of long trunk nets, so it moved most.
- Setup repair after the tree swapped 46 clock cells to SLVT, among them the free tree's root, its two delay
  buffers and the top four levels of its tree, which took the rest of the free branch's 45 ps.

Two other causes were ruled out. Clock wires estimated with the platform's resistance instead of M5 gave 850.1,
842.1 and 847.7 ps, which matches none of the balance's figures. Moving seven nets of the SRAM branch onto new net
objects, which drops their rule, gave 809.4 ps whether the timing graph was updated before the estimate or not, so
the graph's knowledge of new clock nets plays no part. The hook now puts the rule on before each balance pass,
takes it off for repair and puts it back after, and holds every cell that drives a clock net from repair
(``set_dont_touch``). Run on the run 15b tree database, its rule procedure put the rule on the same 29 nets as
before and took it off all of them again.

Tree step (run 16b)
===================

The tree step was then run on the repaired placement with the hook of dff8854 at 8 threads (about 70 minutes). The
balance's second pass and the clock report now agree::

    [INFO FLW-0957] pass 2, clkbuf_free: branch mean 803 ps at SS, 0 more delay buffers of 25 ps
    [INFO FLW-0957] pass 2, clkbuf_sram: branch mean 813 ps at SS, 0 more delay buffers of 23 ps
    [INFO FLW-0957] pass 2, u_cg_quant/u_icg: branch mean 812 ps at SS, 0 more delay buffers of 22 ps
    [INFO FLW-0966] 15825 clock tree cells held from repair

.. list-table:: Placement parasitics, SS
   :header-rows: 1

   * - Figure
     - Run 15b
     - Run 16b
   * - free, SRAM and quantizer branch means (clock report)
     - 785.1, 766.5, 835.4 ps
     - 802.6, 813.0, 811.5 ps
   * - all branch means
     - 785.1 to 848.9 ps
     - 802.4 to 866.6 ps
   * - SRAM clock pins against the free registers' mean
     - -19 ps
     - +10 ps
   * - setup WNS and TNS after repair
     - -440.6 ps, -2,237 ns
     - -350.8 ps, -905 ns (``u_out/_3234_/ENA``)
   * - hold endpoints before repair, hold buffers
     - 13,919, 18,092
     - 13,505, 18,762
   * - hold WNS after repair
     - -169.8 ps (scan input)
     - -199.0 ps (``u_recon/valid2`` scan input)
   * - SLVT share, utilization after the tree
     - 0.78%, 58.05%
     - 2.05%, 58.12%

One branch is still off. The inverse column branch took four more buffers in the second pass at the 8 ps that its
first-pass buffer gave, and the four gave about 80 ps, so it ends at 866.6 ps against 802 to 813 ps for the others.
The smallest step the second pass assumes (8 ps) is too small for a branch whose first buffer stood on a short
wire. After the tree the worst setup endpoints are clock gate enables again (-571 ps at ``u_cg_resid/u_icg/ENA``
before repair, -350.8 ps at ``u_out/_3234_/ENA`` after it): a gate's clock arrives early in its branch while its
enable is launched at the full latency, and the repair may no longer resize the gate.

Not run
=======

The product measurements are of single modules, without placement, and the digit-serial form was not measured. On the
run 16b tree database only the SLVT and utilization checks were run; scan, reset and idle power were not, and the
timing after the tree was read at SS only.
