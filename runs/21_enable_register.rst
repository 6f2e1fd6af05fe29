=========================================================
Run 21: one enable register for the root clock gates
=========================================================

Commit c8bbc60 gives the ten root clock gates one enable register of their own, ``adv_en``, which takes the next
``adv`` or the synchronized reset, in place of ``adv | rst_gate`` after two registers. This run took that RTL
through synthesis and placement at 8 threads (flow of c8bbc60), and the tree step with the clock scripts of
a025ae5 (delays ahead of the root gates, the enable register placed between them, scan chains in tree order).

A run 20 had been started on fddd809 in the session before and was stopped at global placement by the end of the
session. Started again, its stage keys saw the RTL of c8bbc60 and rebuilt it from synthesis, so it repeated this
run and was stopped in detailed placement. Its repair figures were those of run 21 to the digit.

Placement
=========

Synthesis gave 550,412 cells (81,600 um2). The output unit's fence held 2,388 cells as in run 19. The setup repair
before legalization started at -592.2 ps on 8,694 endpoints and ended at -165.1 ps, and no rebuffer chain was
left (FLW-0934, 0 cells). After legalization (``3_6_check_place.txt``, SS, ``func``, ideal clocks)::

    info  func slow: worst setup slack -157.4 ps
    info  func slow: worst hold slack 11.5 ps
    info  func fast: worst setup slack 89.2 ps
    info  func fast: worst hold slack -5.6 ps
    info  func: tns max -13692.59
    info  554489 standard cells, 0.7% SLVT

A census found 914 failing endpoints, 15 of them below -47 ps and one below -100 ps. That one is the scheduler's
``candidate`` register, whose path leaves the scheduler at the west edge, crosses the die over five repeaters to
the single join of the request and the full flags at the top (``_090_``, 269 ps after the scheduler's output),
and comes back over four more (290 ps) into the scheduler's issue logic. Commit 935c322 had moved the join out of
the scheduler. The next worst are a rotation accumulator of the inverse column pass (-61.0 ps) and a reset copy
into a lane control register of the forward column pass (-53.8 ps).

Second repair on the legal placement (21a)
==========================================

``flow/place_final.tcl`` (8a2b030) was run on this placed database outside the flow, with the flow's constraints
and dont-use list, in 725 s at 4 threads::

    final |       7 |     368 |       96 |      0 |    30 |    +0.0% | -156.751 |   -22546.9 |     -156.8 |      1 | u_sched/candidate$_SDFF_PP0_/D
    [INFO FLW-0936] second repair: 554154 cells held, the cells it added or resized legalized
    wns max -156.8
    tns max -156.8
    endpoints below -47 ps: 1

Every endpoint but the scheduler's candidate register then met timing. Commit d8cc222 gives each unit that
registers the enable its own join, beside it, and run 22 places it with the second repair in the flow.

Clock tree
==========

The tree step removed three placement buffers from the enable net and placed ``adv_en`` and its inverter between
the gate rows (FLW-0937), and put 162 balance buffers ahead of the root gates and none after them (FLW-0956).
The tree step and the clock report took 88 minutes. After the tree, a setup repair of the worst 2% of the endpoints and a whole hold
repair (placement parasitics, clock wires as M5, ``make clock-report`` and a census on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19e
     - Run 21
   * - branch means at SS, free branch skew, largest gated branch skew
     - 856.2 to 881.2 ps, 167.8 ps, 181.6 ps
     - 998.3 to 1,016.2 ps, 169.2 ps, 145.9 ps
   * - SRAM clock pins against the free registers
     - 14.5 to 17.4 ps earlier
     - 3 to 4 ps earlier (994.0 to 995.4 ps)
   * - setup WNS after repair, endpoint TNS
     - -321.7 ps, -872.8 ns
     - -284.7 ps, -552.4 ns
   * - functional endpoints below -47 ps and below -100 ps
     - 7,858 and 2,816
     - 5,071 and 1,026
   * - root gate enable slack, worst and best of ten
     - -287.8 and -32.4 ps
     - -166.1 (``inv_col``) and +132.1 ps (``rate``), six of ten met
   * - hold buffers, hold WNS after repair
     - 12,748, +10.0 ps
     - 16,464, -615.9 ps

The root gate enables come out of the top of the list: the worst endpoint after the tree is now a lane register
of the inverse row pass. Four gates still miss, those whose engine trees below the gate are the deepest and so
have the fewest balance buffers ahead of them.

Scan chain tail fault
=====================

The hold misses after repair are 392 endpoints, and 261 of them (down to -615.9 ps) run from the ``hclk``
register ``u_ahb/size_q[0]`` into the rate table entries of ``u_config``, a crossing that the RTL does not have.
The restitch after the tree had moved them there. When it moved each chain's scan output to the new last flop, it
moved the first buffer on the old last flop's output that led to the port, with everything after it. On chain 15
that buffer (``wire8680``) also fed the inverter ``u_ahb/_403_``, which drives bit 0 of the held write data
(``cfg_wdata[0]``) into 26 table inputs, so the transfer size took the place of that bit. The database shows
it::

    u_ahb/size_q\[0\]$_DFFE_PP_ QN net u_ahb/_050_:
       wire8680 A
       u_ahb/size_q\[0\]$_DFFE_PP_ QN
       u_ahb/_413_ A
    u_ahb/cfg_wdata\[0\]$_DFFE_PP_ QN net u_ahb/_094_:
       u_ahb/cfg_wdata\[6\]$_DFFE_PP_ SI
       u_ahb/cfg_wdata\[0\]$_DFFE_PP_ QN
    wire8679 -> output708/A u_ahb/_403_/A wire8679/Y

In the synthesized netlist ``_403_`` takes the output of ``cfg_wdata[0]``.

Tracing each scan output back to its chain's last flop on the placed databases, four chains of run 21 (2, 10, 11
and 15) and one of run 19 (chain 1) had such a shared stage. The tree databases of runs 19d, 19e and 21 therefore
carry a functional fault at those chain ends, which the scan shift check cannot see (it passed on 19e) and no
check on these databases looked for. The same restitch has run since run 14a, whose databases were not traced.
``flow/scan_reorder.tcl`` now moves only the stages after which every net feeds the next stage alone, and leaves
a shared stage on the old flop. The chain's polarity may change, which the scan shift check allows. The script
also records, for every input other than a scan input, the cell that its value comes from through buffers and
inverters, and stops with FLW-0969 if the restitch changed one outside the moved port stages. Run on the run 21
placed database with clocks propagated (scripts outside the flow), the fixed restitch passed in 658 s, and the
restitch as it was stopped::

    [ERROR FLW-0969] the restitch changed the driver of 287 inputs other than scan inputs: u_ahb/_403_/A
    (u_ahb/cfg_wdata\[0\]$_DFFE_PP_ to u_ahb/state_q\[4\]$_DFF_P_), ...

Not run
=======

Routing, the project's own checks on this tree database, and the tree step after the fix of the restitch.
