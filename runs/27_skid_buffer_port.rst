=======================================================
Run 27: skid buffer entries off the resid_valid port
=======================================================

The RTL of d6ec200 taken through synthesis and placement with the flow of that commit, at 8 threads, from an empty
build folder. Against run 26 it changes the residual skid buffer alone: the free entry takes the port's data
whenever ``resid_ready`` is high, and ``resid_valid`` moves only the count, so the port no longer drives the 168
entry bits that set run 26's placed slack (-133.8 ps). The flow also carries the shift constraints and the placement
check of 0b4f775, so its global placement check judges both modes.

Synthesis and global placement
==============================

Synthesis took 22 minutes: 552,365 cells in all, 515,980 without buffers and ties, 85,373 flops, with 9,143 cells
in the plane buffer (9,103 in run 26).

The global placement check (``3_3_check_place.txt``, ideal clocks, no repair yet, the ``scan_en`` net not yet
buffered)::

    info  func slow: worst setup slack -1479.6 ps
    info  func fast: worst setup slack -430.5 ps
    info  shift slow: scan_en setup slack -433623.2 ps at u_inv_col/_204079_/SE (arrival 371101.4 ps), hold slack 89961.7 ps
    info  545890 standard cells, 0.0% SLVT
    0 failed

Placement
=========

The setup repair before legalization started at -363.0 ps on 9,089 endpoints, the worst now in a rotation register
of the inverse row pass and no longer in the skid buffer (-403.7 ps on 9,134 in run 26).

It ended at -49.5 ps on 765 endpoints (run 26: -136.0 ps on 1,208), with 627 buffers inserted and 4,520 cells
resized. The second repair on the legal placement started at -50.0 ps on 799 endpoints and ended at +0.036 ps. After
legalization (``3_6_check_place.txt``, ideal clocks, placement parasitics)::

    info  func slow: worst setup slack 0.0 ps
    info  func slow: worst hold slack 12.7 ps
    info  func fast: worst setup slack 187.5 ps
    info  func fast: worst hold slack -2.5 ps
    info  func: tns max 0.00
    info  shift slow: worst setup slack 271.9 ps
    info  shift slow: scan_en setup slack 2758.3 ps at u_resid_buf/rr_line[68]$_DFFE_PP_/SE (arrival 7162.9 ps), hold slack 56.3 ps
    info  shift fast: worst hold slack -2.5 ps
    info  shift fast: scan_en setup slack 4396.5 ps at u_resid_buf/rr_line[68]$_DFFE_PP_/SE (arrival 5541.1 ps), hold slack 21.6 ps
    info  557366 standard cells, 0.7% SLVT
    0 failed

Placement meets the -47 ps goal again, as run 24 did on the RTL before the rotated ring, and the shift mode of
0b4f775 times ``scan_en`` to every SE pin with room at both corners.

Tree step
=========

The placement check was rerun on the placed database in a session of its own (the session that placed it had ended
while the check ran) and passed with the figures above; the tree step then started from that database. It took 1 h
44 min at 8 threads and 13.2 GB. The enable hook found the root gates' enables much later than in run 26 and could
not bring both ends of the loop above 0::

    [INFO FLW-0956] 42 buffers above the branch roots removed, 0 delay buffers put after them and 129 ahead of the root gates
    [INFO FLW-0977] enable register: gates' enable slack -220.1 ps and its input's 251.2 ps with the free clock;
    clocked 218.0 ps earlier by 27 buffers from the clk pin, now 3.7 and -31.1 ps

The setup repair worked on all 11,881 failing endpoints (-114.4 ps at its start) and left 3,234, the worst a scan
input in the forward column pass; hold repair took 6,651 buffers (1,795 in run 26) on 8,945 endpoints::

    final |      80 |    3894 |      393 |      2 |   158 |    +0.0% | -117.422 |   -81457.5 |   -55423.7 |   3234 | u_fwd_col/g_lane\[3\].u_lane.work\[0\]\[0\]$_SDFFCE_PN0P_/SI
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |       0 |    6651 |            0 |    +1.3% | -19.874 | -135.303 | u_sched/rr_q[31]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Clock report (``4_clock_report.txt``, placement parasitics, clock wires as M5), at SS::

    clk    free                 register slow      9005     853.1     938.2    1033.6     180.5
    clk    u_cg_inv_row         register slow     20579     801.8     921.4     982.9     181.1
    clk    u_cg_inv_col         register slow     19348     846.8     934.1    1025.4     178.6
    clk    u_cg_fwd_col         register slow     12478     880.5     934.6     968.6      88.2
    u_resid_buf/u_sram_u0.u_macro            slow       931.4         -6.8
    0 failed

Branch means lie between 921.4 and 944.1 ps (829.5 to 852.5 in run 26), the SRAM clock pins arrive 7 to 9 ps before
the free registers, and the skew inside the largest branches is 179 to 181 ps (161.6 in run 26).

Timing of the tree database with the sign-off constraints (a script outside the flow, one corner loaded in each
session, placement parasitics, clock wires as M5 as in the flow):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Endpoints below 0
     - Below -47 ps
     - Hold WNS (ps)
     - Hold endpoints below 0
   * - func, SS
     - -127.3
     - 4,889
     - 354
     - -0.7
     - 2
   * - func, FF
     - met
     - 0
     - 0
     - -27.7
     - 238
   * - shift, SS
     - met
     - 0
     - 0
     - -113.2
     - 82
   * - shift, FF
     - met
     - 0
     - 0
     - -95.0
     - 515

The shift rows use the shift constraints of 3e43c3f. With the constraints of the run, which also gave ``scan_en``
an input delay against ``hclk``, shift hold was -478.4 ps at FF on 8,973 endpoints and -805.5 ps at SS, nearly all
at compute SE pins, against the fabric registers' early clock. The misses left are hold from ``scan_en`` into SE
pins near its port (``u_fwd_row``, ``u_config``, ``u_quant``, ``u_rate``), which the flow of this run did not
repair, and at FF the func hold misses above.

The failing setup endpoints at SS lie in the passes (inverse row 1,832, inverse column 1,475, forward row 656,
forward column 404), the transposes (162), the output unit (116) and the plane buffer (74), and 95 of them are
gate enables (51 in the configuration registers, whose enables take the reset). The worst are a scan input of the
forward column pass (-127.3 ps), the level output registers, whose hold mux takes ``level_ready`` (-100.4 ps), and
a plane buffer gate enable (-96.6 ps). The hold misses at FF are
from the ``resid_data`` port into the skid buffer entries, the descriptor slots (119) and the forward row pass.

The same script with the platform's clock wire estimate (51 ohm/um, ``setRC.tcl``, which the run 26 figures used)
gave setup -129.6 ps with 5,990 endpoints below 0 and FF hold -91.0 ps on 3,398 endpoints, nearly all on long clock
leaf wires: one leaf buffer of the plane buffer's register branch took 219.5 ps at FF with that estimate. That is
the difference between the flow's hold repair and the func figures that run 26 left untraced. Both are estimates,
and the routed SPEF decides.

Own checks
==========

``make checks`` with ``CHECK_ODB`` on ``4_cts.odb``, placement parasitics (``CHECK_SPEF`` empty), from the checkout of
the run::

    PASS scan shift: 16 chains, 83100 flops
    PASS reset: no control output unknown after any reset
    PASS slvt share: 1.47%, at most 28%
    busy standard-cell power 361.058 mW (macros 14.776 mW left out)
    idle standard-cell power 17.312 mW (macros 1.037 mW left out)
    PASS idle power: 4.79% of the sustained-workload figure, at most 15%
    PASS utilization: 54.52% at the floorplan (54%), 59.69% final
    checks: 5 passed, 0 failed

The scan shift simulation has no delays, and the power figures are estimates on placement parasitics.

Global route
============

``make grt`` (a stage of its own from 6898a8f) ran at 14 threads with that commit's layer adjustments, which took
tracks from M2 (0.45) and M3 (0.35) for pin access, set M4 to 0.15 and gave M5 and M7 more (0.10). Its pin access
took 17 min. Congestion stayed on the horizontal layers in one band of the core::

    congestion-5.rpt     3,729 congested gcells, 3,718 horizontal
    congestion-10.rpt      881 congested gcells, 876 horizontal, 847 between x = 350 and 400 um

After the fifteenth extra iteration the router took the non-default rule off the SRAM clock trunk and began another
fifteen (``GRT-0273``), 1 h 50 min into the step, where run 23 had cleared its overflow at the ninth with M2 at
0.25 and M4 at 0.10. The step was stopped there, and cf4b6bf puts M2 and M4 back to those values and keeps the
vertical changes, whose layers held only 11 of the congested gcells. The second attempt ran from the same tree
database at 14 threads and took 1 h 28 min and 17.8 GB. Its congested gcells fell from 663 after five extra
iterations to 98 after ten and 2 after fifteen, and it ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3691664       2309825           62.57%             0 /  0 /  0
    M3             4394113       2291410           52.15%             0 /  0 /  0
    M4             4553466       2442267           53.64%             0 /  0 /  0
    M5             4530174       1338980           29.56%             0 /  0 /  0
    M6             3445604       1228877           35.67%             0 /  0 /  0
    M7             3724096        308577            8.29%             0 /  0 /  0
    Total         24339117       9919936           40.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6880037 um
    [INFO ANT-0002] Found 0 net violations.

Against run 23, the demand on M3 fell by 280,971 and that on M5 and M7 rose by 484,423 in the router's units, so
vertical wire moved up as intended.
The database (``5_1_grt.odb``) is the starting point of the detailed route.

Detailed route
==============

``make route`` ran the first router iteration on that global route at 14 threads, in a session of its own, with
48 GB of swap on files outside the project. The router's working set went into swap at 40% of the iteration, and
the machine then stood about 91% idle, waiting on the disk, until the kernel's compressed swap cache (zswap, lzo-rle,
25% of memory) was switched on by hand. The iteration and the filler cells took 3 h 13 min::

    violations after the first iteration      321,607 (M2 174,930)
    wire                                        5.83 m
    vias                                        7.74 million
    antenna violations                          0

The router's second and later iterations, which would clear most of those violations, were not run, since one
iteration already takes most of a session on this machine.

Final database
==============

``make final`` wrote ``6_final.odb``, its SPEF and the GDS. The final report hook then read the func constraints
with every corner loaded and stopped OpenSTA with an abort in its reference-pin input delays, so the GDS was
written by the flow's GDS step alone, and 6fb61f6 reduces the hook to the per-corner SPEF copies. The flow's
own IR analysis, with every top strap fed and a vectorless 815 mW at SS, gave 39.4 mV (6.26%) at worst. That is
not the sign-off analysis, which feeds the grid from its bumps.

Own checks on the routed database
=================================

``make checks`` on ``6_final.odb`` and its SPEF, with ``START_ODB=2_floorplan.odb`` for the floorplan figure, passed
all five checks. Scan shifted 16 chains of 83,100 flops as stitched, and no control output was unknown after any
reset. SLVT took 8,770 of 597,121 cells (1.47%), the idle power estimate was 18.96 of 384.04 mW (4.94%), and the
utilization was 54.79% at the floorplan and 59.69% final.

Sign-off
========

``signoff run --only`` in three groups, each with its own output folder, on the routed database, with setup to the
scan flops' ``SI`` pins a false path in func (the exception that 0daec23 carries):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage
     - pass (bench 15 of 15, 69 s of simulation)
   * - placement, antenna
     - pass
   * - size
     - fail, 515,970 cells without buffers and ties
   * - structure
     - fail, 30 unread inputs (``desc_data[95]``, ``resid_data[95:84]``, ``hwdata[31:16]``, ``htrans[0]``) and the
       constant ``level_data[111]``, all reserved or unused by the interface; 2e7d014 lists them under ``allow``
   * - equiv
     - fail, 57,208 of 83,108 registers differ, every one behind a clock gate that synthesis inserted with its
       ``SE`` open, which the check takes as a free input; 04f3d84 ties it low in synthesis
   * - grid
     - fail, 29,498 supply pins of clock tree cells open, since ``global_connect`` skips cells held from repair
       (``ODB-0383``); 414cba1 connects them before they are held
   * - drc
     - fail, 11,372 markers in 24 rules beyond those of a stock block, on 333 of 1,664 windows (M4 may not bend
       3,837, two M4 spacing rules 3,160 and 2,782, M5 spacing 363, and 20 more rules), and 227,192 in 17 rules
       that a stock block also shows; most follow from the routing violations that one iteration left
   * - gatesim, mutants, rtl, crossings
     - no result: the disk filled while the RTL check wrote its 7.4 GB netlist, which ended every process
   * - timing, macros, routing, power, ir, lvs
     - no result: the timing sessions at TT had ended, SS and FF had not started, when the session ended

No sign-off setup, hold, power or IR figure exists for this database. With that exception, a timing
session on the tree database gave setup -100.4 ps at SS (4,886 endpoints below 0, 351 below -47 ps), the worst on
the ``level_data`` output registers, whose clocks arrive about 150 ps before the mean register arrival that the
port budget counts from. Only about three endpoints had been shift paths into ``SI``.

The run's build folder is no longer on the machine, so the routed picture and the reports above are not kept
beyond these excerpts.

What was not run
================

The router's later iterations, the hand-off views and a whole ``signoff run``.
