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
