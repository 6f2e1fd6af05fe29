=================================================================
Run 30: clock gate test enables tied in synthesis, port clocks
=================================================================

The frozen RTL (97b4ed9) taken from an empty build folder through synthesis, placement and the tree step at 8
threads, with the fixes that the run 27 sign-off called for:

- synthesis ties the ``SE`` pin of every clock gate it inserts low, and the scan step moves it to ``scan_en`` and
  removes the tie cells left without a load (04f3d84), so the synthesis netlist has the RTL's function;
- the tree step joins the supplies before it holds the clock cells from repair (414cba1);
- func makes setup to the scan flops' ``SI`` pins a false path (0daec23);
- the second placement repair aims 50 ps above 0, like the first (32e8d15);
- the tree step moves each early port register to a buffer chain of its own (``flow/port_clocks.tcl``, 050e8f2).

Run 29 had started the same synthesis and scan changes in an earlier session and ended with it during detailed
placement. Its figures up to global placement were those below.

Synthesis to placement
======================

Synthesis took 25 minutes: 556,736 cells in all, 519,866 without buffers and ties, 85,387 flops and 1,742 clock
gates. The scan step swapped 83,114 flops and moved the test enable of the 1,742 gates to ``scan_en``::

    [INFO FLW-0904] scan: 1431 tie-low cells left without a load removed
    [INFO FLW-0903] scan: 83114 flops swapped, 1742 clock gates with SE on scan_en

Its first attempt stopped at that step on a bracket in the tie-cell test (fixed in 484b33f). The global placement
check passed. The setup repair before legalization started at -553.2 ps on 15,080 endpoints below its aim and ended
at -44.8 ps; the second repair on the legal placement took that to +9.5 ps. The placement stage took 66 minutes.
After legalization (``3_6_check_place.txt``, ideal clocks, placement parasitics)::

    info  func slow: worst setup slack 9.5 ps
    info  func slow: worst hold slack 10.5 ps
    info  func fast: worst setup slack 148.1 ps
    info  func fast: worst hold slack -2.6 ps
    info  func: tns max 0.00
    info  shift slow: scan_en setup slack 3016.2 ps at u_resid_buf/rr_line[250]$_DFF_P_/SE (arrival 6904.6 ps), hold slack 48.0 ps
    info  shift fast: scan_en setup slack 4536.7 ps at u_inv_transpose/tile_side[171]$_DFFE_PP_/SE (arrival 5400.3 ps), hold slack 17.2 ps
    info  562921 standard cells, 1.5% SLVT
    0 failed

Chain 15
========

The CI run of the same flow failed its floorplan check on the global placement::

    FAIL  16 scan chains, one domain each, even on clk: 1: chain 15 ends on the synchronizer stage u_ahb/u_ready_sync.stage1_q$_DFF_P_

The stitch step keeps a synchronizer's second stage behind its first, and found the second stage by renaming
``stage1_q`` to ``stage2_q``. Synthesis names that register after the synchronizer's output instead
(``u_ready_sync.q$_DFF_P_``, ``u_reset_sync.rst$_DFF_P_``), so none of the five pairs was found, and where a chain
ended depended on the placement alone. 79ef55b finds the second stage by its wiring, in the stitch step and in the
restitch after the tree. Run on the run 30 placed database, the new search paired all five::

    PAIR u_ahb/u_ack_sync.stage1_q$_DFF_P_ -> u_ahb/u_ack_sync.q$_DFF_P_
    PAIR u_ahb/u_ready_sync.stage1_q$_DFF_P_ -> u_ahb/u_ready_sync.q$_DFF_P_
    PAIR u_ahb/u_reset_sync.stage1_q$_DFF_P_ -> u_ahb/u_reset_sync.rst$_DFF_P_
    PAIR u_config/u_req_sync.stage1_q$_DFF_P_ -> u_config/u_req_sync.q$_DFF_P_
    PAIR u_reset_sync/stage1_q$_DFF_P_ -> u_reset_sync/rst$_DFF_P_

Run 30's placement was made with the stitch step before that fix. Its tree step runs the fixed restitch, which
orders every chain again by clock leaf, so the chains after the tree do not depend on the stitch order. The
global and detailed placement stamps of the build folder were renamed by hand to the keys of 79ef55b, so that
``make cts`` went on from this placement instead of placing again. A placement from a clean checkout of 79ef55b
differs from run 30's in the order of chain 15 during global placement.

Tree step, first attempt
========================

The tree step of 79ef55b's flow ran for 1 h 26 min and stopped at the start of the setup repair::

    [INFO FLW-0966] 16214 clock tree cells held from repair
    [INFO RSZ-0094] Found 9021 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state

414cba1 had put ``global_connect`` between the last parasitics estimate and the repair, and the connection of the
supply pins of the cells that the tree step had added left the estimate stale. The same order on the placed
database, with 20 unconnected buffers added, stopped the same way, and with the estimate after
``global_connect`` the repair ran. baba65f moves ``global_connect`` ahead of the estimate.

Up to that point the step had done what was intended. The branch balance left the branch means at 896 to 913 ps
at SS after its third pass, the restitch by clock leaf found every synchronizer pair and cut the leaf changes along
the chains from 61,277 to 10,017, and the root gate enable loop closed (gates +91.5 ps, the register's input +65.9
ps). The port registers were moved to the mean arrival in one pass::

    [INFO FLW-0980] port registers on clk, pass 1: 548 registers, 353 early in 54 leaf groups, 18 late, offsets -51.4 to 43.5 ps from the mean of 873.3 ps at SS
    [INFO FLW-0980] port registers on clk, pass 3: 548 registers, 0 early in 0 leaf groups, 17 late, offsets -14.9 to 43.4 ps from the mean of 873.5 ps at SS
    [INFO FLW-0980] port registers on hclk, pass 1: 69 registers, 0 early in 0 leaf groups, 0 late, offsets -2.0 to 4.1 ps from the mean of 140.1 ps at SS

Seventeen compute port registers stay up to 43.4 ps late, which the step only reports.

Self-tests of the own checks
============================

On the placed database, ``scripts/check_place_selftest.sh`` and ``scripts/check_floorplan_selftest.sh`` ran with
their faults split over three groups side by side (``FAULTS``). The placement check caught unmatched, untimed,
scan_en_held, overlap and supply. The floorplan check caught outline, orientation, order, keepout, pin_side,
scan_enable, scan_enable_inverted, utilization and routing_layer. Its chain fault was not run, because chain 15 of
this database ends on a synchronizer's first stage already, so the check fails there without the fault.

Tree step, second attempt
=========================

With baba65f the tree step repeated the first attempt's figures up to the repair (the flow repeats at 8 threads)
and went on into the setup repair, which started on 9,021 endpoints, the worst at clock gate enables inside the
passes::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -334.263 |  -122095.5 |  -500718.8 |   9021 | u_fwd_row/_197524_/ENA
         10* |       0 |       8 |        1 |      0 |     0 |    +0.0% | -187.302 |  -118355.9 |  -338559.9 |   9021 | u_fwd_col/_215944_/ENA
        876* |       6 |     371 |       36 |      0 |     2 |    +0.0% |  -96.001 |  -111365.8 |  -183141.4 |   9021 | u_desc_in/_579_/ENA
       3758* |      56 |    1312 |      176 |      0 |    64 |    +0.0% | -103.081 |   -83444.0 |   -66814.5 |   9021 | u_inv_row/g_lane\[1\].u_lane.sel_c32_y\[85\]$_DFF_P_/

A gate's clock arrives the depth of its subtree ahead of its registers, while its enable comes from a register at
the branch mean, so the gating checks of the synthesis gates lose that depth. ``u_desc_in/_579_`` gates
descriptor slot registers from the ``desc_valid`` handshake, the case that the level and RD result output registers
avoid with a hold mux (``flow/synth.tcl``). The setup repair ended with 1,976 endpoints left (3,234 in run 27 and 2,637 in run 28), the worst still that
descriptor slot gate::

        final |      70 |    3179 |      263 |      0 |   102 |    +0.0% |  -76.906 |   -54744.8 |   -23542.8 |   1976 | u_desc_in/_579_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 9473 endpoints with hold violations.

The hold repair started on 9,473 endpoints at -101.7 ps (``u_resid_buf/fwd_first1``) and was still running when
this record was written, so the clock report, the timing with the sign-off constraints and the global route had
not started.

What was not run
================

The end of the tree step, global and detailed routing, and every sign-off check of the layout.
