====================================================================
Run 28: plane buffer records decoded ahead, placement repair margin
====================================================================

The RTL and flow of 3e43c3f (merged in c58dddb) taken through synthesis, placement and the tree step at 8 threads,
from an empty build folder. Against run 27 it changes what the run 26 and 27 trees showed:

- the plane buffer's block records carry the last word, the last transform block and the ring-filling flag in the
  form the write decision uses, and end of plane and last plane are registers, so nothing is decoded from the head
  record between its register and the write decision;
- synthesis gates only groups of 16 or more registers (4 before); the worst gate enables after the run 26 tree were
  on gates over 4 to 11 registers (the plane buffer's records, -240 to -262 ps);
- the setup repair before legalization aims 50 ps above 0, for the skew inside the large branches after the tree;
- the flow repairs hold from ``scan_en`` (only its setup is a false path in the repair).

The shift constraints of 3e43c3f, which time ``scan_en`` against ``clk`` alone, change no stage of the flow.

Synthesis and placement
=======================

Synthesis took 22 minutes: 556,734 cells in all (552,365 in run 27), 519,866 without buffers and ties, 85,387
flops and 1,742 clock gates (1,924 in run 27), 9,317 cells in the plane buffer (9,143).

The setup repair before legalization started at -547.3 ps on 14,676 endpoints below its 50 ps aim (run 27: -363.0
ps on 9,089 below 0) and stopped after 29 minutes at -18.5 ps with 5,442 endpoints below the aim (run 27: -49.5 ps
on 765 below 0). The second repair on the legal placement started at -26.2 ps on 297 endpoints and ended at +0.1 ps.
The placement stage took 46 minutes (73 in run 27). After legalization (``3_6_check_place.txt``, ideal clocks,
placement parasitics)::

    info  func slow: worst setup slack 0.1 ps
    info  func slow: worst hold slack 12.5 ps
    info  func fast: worst setup slack 139.3 ps
    info  func fast: worst hold slack -6.8 ps
    info  func: tns max 0.00
    info  shift slow: scan_en setup slack 3103.9 ps at u_inv_col/g_lane[0].u_lane.g_side.side_in[27][0]$_DFFE_PP_/SE (arrival 6818.2 ps), hold slack 52.5 ps
    info  shift fast: scan_en setup slack 4587.2 ps at u_inv_col/g_lane[0].u_lane.g_side.side_in[27][0]$_DFFE_PP_/SE (arrival 5351.9 ps), hold slack 20.0 ps
    info  561117 standard cells, 1.0% SLVT
    0 failed

The second repair aims at 0 (``flow/place_final.tcl``), so the margin is kept only where legalization did not take
it.

Bench, coverage and mutants
===========================

``signoff run --only lock,design,bench`` passed on the RTL of 97b4ed9 (15 of 15 items, the same rates and latencies
as on d6ec200, 67 s of simulation), and ``--only coverage,mutants`` gave 100% of 3,282 lines, 1,677 of 1,679
branches (the same two unreachable branches) and 27 of 30 and 19 of 20 mutants, the same four survivors.

Tree step
=========

The tree step started from the placed database at 8 threads. The enable hook left the loop of the root gate enables
open by less than in run 27::

    [INFO FLW-0977] enable register: gates' enable slack -95.3 ps and its input's 177.4 ps with the free clock;
    clocked 112.1 ps earlier by 34 buffers from the clk pin, now 23.1 and -19.3 ps

The setup repair worked on 10,419 failing endpoints (11,881 in run 27) and left 2,637 (3,234), with the worst at a
descriptor slot register behind the ``desc_data`` port::

    final |     145 |    3061 |      420 |      1 |   169 |    +0.0% | -154.432 |   -67148.0 |   -41632.6 |   2637 | u_desc_in/slot_q\[74\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The hold repair then found 19,357 failing endpoints (8,945 in run 27) and started at -769.2 ps on the SE pin of
the ``rst_n`` synchronizer's first stage. The flow's constraints of this run still gave ``scan_en`` an input delay
against ``hclk`` as well as ``clk``, and with ``scan_en`` now in the hold repair, they counted it from the fabric
registers, about 500 ps ahead of the compute tree, at every compute SE pin. The repair was inserting buffers on
those paths (8,331 by its 13,380th iteration) when this record was written; the func constraints of 5238831 time
``scan_en`` against ``clk`` alone.

What was not run
================

The end of the tree step, the timing of the tree database with the sign-off constraints, routing and every
sign-off check of the layout.
