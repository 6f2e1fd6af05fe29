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

The second attempt ended with its session during the hold repair.

Tree step, third attempt
========================

3a575ca stops the port register passes once a pass finds no early register, which saved the two hclk passes. The
step ran again from the same placement at 8 threads and repeated the second attempt's figures through the setup
repair. It took 2 h 29 min and 14.2 GB. The hold repair then ended with 1,301 buffers::

        final |       0 |    1301 |            0 |    +1.4% | -56.540 | -1147.311 | u_resid_buf/fwd_first1$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 942 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold -verbose

Clock report (``4_clock_report.txt``, placement parasitics, clock wires as M5), at SS::

    clk    free                 register slow      9019     848.9     925.2     997.3     148.3
    clk    u_cg_fwd_row         register slow     13819     859.6     918.4    1006.7     147.0
    clk    u_cg_inv_col         register slow     19348     845.8     922.9     996.6     150.9
    clk    u_cg_inv_row         register slow     20579     847.2     927.5    1018.5     171.3
    clk    u_cg_rate            register slow       880     921.0     946.3     971.3      50.4
    u_resid_buf/u_sram_u0.u_macro            slow       932.5          7.4
    0 failed

The register branch means lie between 918.4 and 946.3 ps, and the SRAM clock pins 5.1 to 7.4 ps after the free
registers' mean.

Timing with the sign-off constraints
====================================

Each mode and corner was timed in a session of its own on ``4_cts.odb`` with placement parasitics and clock wires
as M5 (OpenSTA in OpenROAD, one corner's Liberty loaded):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup endpoints below 0
     - Hold WNS (ps)
     - Hold endpoints below 0
   * - func, SS
     - -97.4 (TNS -52.6 ns)
     - 3,431
     - -40.2
     - 29
   * - func, FF
     - +105.0
     - 0
     - -42.5
     - 46
   * - shift, SS
     - +109.8
     - 0
     - -40.2
     - 29
   * - shift, FF
     - +413.9
     - 0
     - -42.5
     - 46

The worst hold endpoints are ``u_resid_buf/fwd_first1`` (-42.5 ps at FF), the repair's own last worst, a scan
input in the inverse row pass (-40.2 ps at SS) and entries of the quantizer's input register.

The worst setup paths run from the forward transpose buffer's bank select (``tile_word``) to the write data of
its second SRAM. The select drives 128 data multiplexers through an ``INVx1`` at 217 ps of slew, and the hold
repair then put up to five buffers on each write data pin, which the SRAM's 50 ps hold time calls for. Every
branch of the tree leaves the clk pin through a delay chain of its own (8 to 22 buffers ahead of the root gates, 20
on the SRAM branch), so launch and capture share only the pin. The 5% derate of func then costs such a path about
a tenth of the 815 to 953 ps of clock on either side, and the report shows 0 ps of clock reconvergence credit::

    598.30 ^ u_cg_fwd_transpose/u_icg/GCLK (ICGx4_ASAP7_75t_R)
    952.98 ^ u_fwd_transpose/tile_word[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
   1777.47 v u_fwd_transpose/u_sram1.u_macro/wd_in[101] (fakeram_256x128)
   1758.07 ^ u_fwd_transpose/u_sram1.u_macro/clk (fakeram_256x128)
      0.00   clock reconvergence pessimism
    -97.39   slack (VIOLATED)

A probe of the same database (a script outside the project) read the clock arrivals of the 3,000 worst setup
paths and of every clock gate. On 773 of those paths the capture clock came more than 50 ps before the launch
clock, and on 41 more than 100 ps. Inside each engine branch the registers that the root gate clocks directly
arrive 20 to 45 ps after those behind the gates that synthesis inserted (inverse column pass 954.4 against 913.7
ps, forward row pass 948.0 against 904.2 ps), since the tree builder balances the two trees of a root by its own
estimate. 43 of the 1,750 gates miss their enable, the worst the descriptor slot gates (-85.9 ps, their registers
326 ps after the gate's clock) and a scheduler gate over 72 registers (-67.1 ps).

Global route
============

``make grt`` ran on the tree database at 8 threads in 1 h 49 min and 18.5 GB, 50 min of it in the router's pin
access. Congestion fell faster than in run 27 (663, 98 and 2 congested gcells there), and the route ended without
overflow::

    congestion-5.rpt     247 congested gcells
    congestion-10.rpt     51
    congestion-15.rpt      2

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3691758       2297598           62.24%             0 /  0 /  0
    M3             4394113       2303863           52.43%             0 /  0 /  0
    M4             4553466       2449979           53.80%             0 /  0 /  0
    M5             4530174       1376198           30.38%             0 /  0 /  0
    M6             3445604       1308067           37.96%             0 /  0 /  0
    M7             3724096        304330            8.17%             0 /  0 /  0
    Total         24339211       10040035           41.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6947442 um
    [INFO ANT-0002] Found 0 net violations.

This global route is kept to judge the placement's congestion. It is not routed further, because its tree is
about 100 ps short of the clock and the tree step has changed since (below).

Delay spine, trial on the tree database
=======================================

The same probe replaced the ahead chains of the ten root gates and the enable register on a copy of the database
with one spine of 32 buffers, each root on the tap at its own chain's length, and timed it again without repair
or a new balance:

.. list-table::
   :header-rows: 1

   * - func
     - Setup WNS at SS (ps)
     - Endpoints below 0
     - TNS at SS (ns)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - tree of the third attempt
     - -97.4
     - 3,431
     - -52.6
     - -40.2
     - -42.5
   * - with the spine
     - -96.7
     - 3,080
     - -47.1
     - +2.0
     - -38.6

The worst path was unchanged, because the SRAM branch and the free branch were left off the spine, and the root
gates arrived 55 to 67 ps earlier than before, since the pin's net lost ten of its loads. The tree step now puts
every branch's balance delay ahead of its root, the SRAM and free branches included, builds the spine from those
chains, and balances the branches again after it (``flow/post_cts.tcl``, reviewed as design review cases 56 to
61).

A tree step with that code and no repair (``TRIAL_REPAIR_ITERATIONS=0``, a build folder of its own) stopped after
the spine on its second balance: the chains' inner nets were left behind, and a new delay buffer then found its
net name taken (``invalid command name "NULL"`` at ``dbNet_create``). With the nets removed and the name search
covering nets, the same code ran from a copy of that step's database saved before the spine::

    [INFO FLW-0983] delay spine of 22 buffers, taps at 2, 8, 10, 12, 13, 14, 16, 17, 18, 19, 20, 22
    [INFO FLW-0957] pass 4, u_cg_inv_col/u_icg: branch mean 828 ps at SS, 2 more delay buffers of 24 ps
    [INFO FLW-0957] pass 5, u_cg_inv_col/u_icg: branch mean 874 ps at SS, 0 more delay buffers of 24 ps

The branch means were 885 to 908 ps before the spine, 828 to 867 ps after it and 852 to 874 ps after the fourth
pass. The tree builder gave that step 43 buffers above the branch roots where run 30 had 41, from the same
placement, which was not traced.

What was not run
================

A whole tree step with the spine, its repair and timing, the routing of this design in rounds, and every
sign-off check of the layout.
