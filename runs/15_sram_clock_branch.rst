=============================================================
Run 15: SRAM clock branch, idle power estimate, cell mapping
=============================================================

The RTL of commit 2085b7d was taken from synthesis to the clock tree again with the keyed make targets at 8
threads, on a new machine with an empty build folder. Synthesis, floorplan and placement gave exactly the figures
of run 14 (548,680 cells, setup WNS -490.8 ps and TNS -1,958 ns at SS, hold 12.5 and -5.9 ps), so the flow repeats
at a fixed thread count. Stage times: synthesis 25 min, floorplan 5 min, global placement 25 min, resizing and
detailed placement 17 min, the tree step 54 min at 11.2 GB.

Cell mapping, a fourth size attempt
===================================

Before the flow, the largest unit (``u_inv_row``, ``uvtx_inv_pass`` with ``ROW = 1``) was synthesized alone with
Yosys and ABC, four ways, to see whether the mapping could take a large share of the cells. The script follows the
flow's (``synth -booth``, Kogge-Stone adders, the flow's don't-use list, LVT and RVT at SS, ``-D 943``), without
the clock gating pass, so the counts include the enable multiplexers.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Without buffers
     - Area (um2)
     - Run time
   * - flow's ABC script (``map -B 0.9``)
     - 154,767
     - 146,263
     - 18,862
     - 5 min 47 s
   * - the same, with full and half adders extracted and mapped to ``FAx1`` and ``HAxp5``
     - 155,215
     - 147,134
     - 18,538
     - 6 min 43 s
   * - the flow's other ABC script (``&if`` and ``&nf`` rounds)
     - 146,034
     - 138,470
     - 18,669
     - 10 min 1 s
   * - both
     - 144,355
     - 137,545
     - 18,003
     - 9 min 6 s

Only 3,596 full adders were found, because the Booth rows and carry-save trees of the RTL reach ABC as single
gates, and the adder cells bring inverters with them. The best mapping removes 6% of the unit's cells, where the
size check needs about 70% fewer. On these unbuffered netlists the other ABC script also read 1.8 ns worse in
OpenSTA. The flow's mapping was kept. The size stays set by the pass architecture.

SRAM clock branch
=================

In run 14a the hook after the tree hung each SRAM access gate on the leaf of the free-running register nearest to
it, and four of the eight gates landed on one leaf. Two other rules on the free tree also missed (runs 14b and
14c). The hook now builds a branch of its own for the eight gates from the ``clk`` pin: a root buffer beside the
pin, a chain of ``BUFx12`` north, a trunk buffer at the middle of the row under the SRAMs, one buffer over each half
of the row and one tap buffer in the channel of each SRAM pair, which drives the two gates there. The branch joins
the balance of the branch roots::

    [INFO FLW-0951] SRAM clock branch: root, 3 chain buffers, trunk, 2 halves, 4 taps, 8 gates
    [INFO FLW-0957] u_cg_resid/u_icg: branch mean 813 ps at SS, 0 more delay buffers
    [INFO FLW-0957] clkbuf_free: branch mean 788 ps at SS, 1 more delay buffers
    [INFO FLW-0957] clkbuf_sram: branch mean 617 ps at SS, 8 more delay buffers

The clock report (``make clock-report``) on the tree database::

    clk    free                 register slow      8710     699.8     766.6     923.2     223.4
    clk    free                 sram     slow         8     742.2     743.0     743.8       1.6
    clk    u_cg_fwd_row         register slow     12670     743.8     809.8     892.1     148.2
    clk    u_cg_inv_transpose   register slow      1256     751.0     791.7     875.8     124.9

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics, SS
     - Run 14a (nearest leaf)
     - Run 15 (own branch)
   * - SRAM clock pins against the free registers' mean
     - +126 to +435 ps
     - -24.4 to -22.8 ps
   * - spread of the eight SRAM clock pins
     - 309 ps
     - 1.6 ps
   * - free branch skew
     - 313.9 ps
     - 223.4 ps
   * - hold WNS before repair
     - -419.9 ps (transpose SRAM data input)
     - -187.3 ps (scan input of ``u_fwd_row/u_ctrl.out_early_ctx[65]``)
   * - hold endpoints before repair
     - 14,020
     - 13,677
   * - hold buffers
     - 18,018
     - 17,231
   * - hold WNS and TNS after repair
     - -410.8 ps, -164 ns
     - -152.6 ps, -49 ns (scan input of ``u_fwd_transpose/adv``)
   * - hold at the SRAM inputs after repair
     - -410.8 ps
     - +47.3 ps (``u_inv_transpose/u_sram0.u_macro/wd_in[124]``)
   * - setup WNS and TNS after repair
     - -419.9 ps, -2,237 ns
     - -444.1 ps, -2,291 ns (``u_out/_3234_/ENA`` in both)
   * - setup at the SRAM inputs after repair
     - not read
     - -229.0 ps (``u_inv_transpose/u_sram1.u_macro/addr_in[6]``)
   * - setup from the SRAM outputs after repair
     - not read
     - +355.5 ps

The SRAM clocks now arrive together, and the hold misses at their inputs are gone. The balance fell short, though:
the eight buffers added after the branch root gave 126 ps, not the 192 ps that the rule of 24 ps a buffer expected,
so the SRAM clocks arrive 743 ps against 784 to 810 ps for the gated branches whose registers write them, and
setup into the SRAMs is -229 ps. The rule of 24 ps came from buffers that drive long wires to a tree; these drive
the next buffer a few microns away. The balance now measures a second time and uses the delay that each branch's
own buffers gave (run 15b, below).

Idle power estimate
===================

``check-power`` failed at 25.85% on the run 14a tree database. Reading the estimate on the run 15 placed database
showed three faults of the script, none of the design:

- The activity map wrote each register's high time onto its flop's ``QN`` output, and each SRAM output's low time
  onto the output. Every static probability at a flop was therefore inverted. The root gate enables are formed as
  ``rst_gate | adv`` from the flops' ``QN``, so every root gate read as always open, in the idle window too
  (``open fraction of the root gates ... 1.000``).
- OpenSTA propagates activity through an ICG as through an AND gate, so each toggle of the enable adds edges to the
  gated clock. An enable with duty 1 and an activity of 0.1 gave a gated clock faster than the clock itself. The
  latch passes no such edge. The script now gives every gate output its parent clock's activity times the
  probability that the gate is open, roots first, and the trees below follow from it.
- Func holds ``scan_en`` low by case analysis, which OpenSTA's activity propagation does not read, so every test
  enable counted as open half the time. The script sets its activity to 0.

The gate part was tried on a small netlist of two nested gates, where it gave the expected activities (enable
duties 0.5 and 0.2: the outer gated clock at 0.5 and the inner one at 0.1 of the clock), and it stops with ``no
clock gates found`` on a netlist without them.

.. list-table::
   :header-rows: 1

   * - Database
     - Idle (mW)
     - Busy (mW)
     - Ratio
   * - run 15 placed, gate activities set, polarity still inverted
     - 37.7
     - 375.0
     - 10.07% (every root gate open in both windows)
   * - run 15 placed, all three fixes
     - 6.0
     - 270.7
     - 2.23%
   * - run 15 tree, all three fixes
     - 11.5
     - 344.9
     - 3.32% (pass)

On the tree database the idle clock power is now 5.1 mW against 49.3 mW busy, where run 14a read 64.6 against
58.1. The figures are estimates: placement parasitics, a typical-only SRAM view, and OpenSTA's propagation of
activity through the logic, which assumes independent inputs.

Own checks on the run 15 tree database
======================================

Each on a copy of ``4_cts.odb`` with ``CHECK_ODB``, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass: 16 chains, 78,255 flops, each shifted as stitched
   * - ``check-reset``
     - pass: every control output known after each reset
   * - ``check-slvt``
     - pass: 0.79%
   * - ``check-utilization``
     - pass: 53.36% at the floorplan, 58.00% after the tree
   * - ``check-power``
     - pass: 3.32% (11.5 mW against 344.9 mW)

Run 15b: balance in two passes
==============================

The tree step was run again from the same placement with the balance in two passes. The second pass measured
every branch within 27 ps of the latest and added at most three buffers::

    [INFO FLW-0957] pass 1, clkbuf_sram: branch mean 617 ps at SS, 9 more delay buffers of 24 ps
    [INFO FLW-0957] pass 2, u_cg_quant/u_icg: branch mean 839 ps at SS, 0 more delay buffers of 23 ps
    [INFO FLW-0957] pass 2, clkbuf_free: branch mean 830 ps at SS, 0 more delay buffers of 22 ps
    [INFO FLW-0957] pass 2, clkbuf_sram: branch mean 828 ps at SS, 0 more delay buffers of 23 ps

Here the buffers after the SRAM root gave 23 ps each, so the shortfall of run 15 is not the buffer delay. The clock
report after repair reads otherwise: the gated branches at 809 to 849 ps, close to what the hook measured (within
12 ps), but the free branch at 785 ps and the SRAM clocks at 766 ps, 45 and 62 ps below the hook's figures. Those
are the two branches whose root is a buffer on the pin's net rather than a root gate. The cause of the difference
has not been found, so the balance of those two branches is not yet what the hook intends.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics, SS
     - Run 15
     - Run 15b
   * - branch means (clock report)
     - 766.6 to 813 ps
     - 785.1 to 848.9 ps
   * - SRAM clock pins, and against the free registers' mean
     - 742.2 to 743.8 ps, -24 ps
     - 765.7 to 767.3 ps, -19 ps
   * - free branch skew
     - 223.4 ps
     - 231.1 ps
   * - setup WNS and TNS after repair
     - -444.1 ps, -2,291 ns
     - -440.6 ps, -2,237 ns (``u_out/_3234_/ENA``)
   * - hold WNS before repair, endpoints
     - -187.3 ps, 13,677
     - -193.4 ps, 13,919
   * - hold buffers
     - 17,231
     - 18,092
   * - hold WNS and TNS after repair
     - -152.6 ps, -49 ns
     - -169.8 ps, -54 ns (scan input of ``u_fwd_transpose/adv``)
   * - hold at the SRAM inputs after repair
     - +47.3 ps
     - +35.6 ps
   * - setup at the SRAM inputs after repair
     - -229.0 ps
     - -229.3 ps (``u_inv_transpose/u_sram1.u_macro/addr_in[6]``)

Own checks on the run 15b tree database, the same way: ``check-power`` passes at 3.33% (11.5 mW against 345.1 mW),
``check-reset`` passes, ``check-slvt`` gives 0.78% and ``check-utilization`` 53.36% and 58.05% (both pass).
``check-scan`` passes with 16 chains and 78,255 flops.

The SRAM input setup did not move, because the branches whose registers drive the SRAM inputs moved later with the
SRAM clocks: the address path of ``u_inv_transpose/u_sram1`` is long in itself. The build folder keeps the run 15b
tree database, which the flow of commit fa8a1d8 rebuilds.
