==========================================================
Run 24: root cells at the clk pin, early enable register
==========================================================

The netlist and floorplan of run 22 (RTL of d8cc222) taken through placement with the hooks of 533d7ef and
through the tree step with the clock scripts of 4ac52c3, at 8 threads. Against run 22 and 23 it changes three
things, each from a finding of run 23:

- the ten root gates, the gates' enable register ``adv_en``, its reset copy ``rst_gate`` and the two stages of the
  ``rst_n`` synchronizer are held FIRM at the ``clk`` pin through global placement and released before
  legalization (``flow/fences.tcl``, ``flow/place_repair.tcl``), so that placement and its repair see the wires
  that the tree step leaves them;
- after the branch balance the enable register moves to a buffer chain of its own from the pin, which clocks it
  earlier than the free registers by half the difference between its input's slack and the gates' worst enable
  slack, but not before the latest gate (``flow/post_cts.tcl``);
- after the restitch the design rules are repaired, and setup repair then works on every failing endpoint instead
  of the worst 2%.

Placement
=========

The fence hook placed the 14 cells in three rows above the pin (FLW-0973), and the repair hook released them
(FLW-0974). The setup repair before legalization started at -459.2 ps on 8,944 endpoints (-390.2 ps in run 22),
reached -38.3 ps, and after the rebuffer chains were taken out (41 cells) ended at 0.000 ps. The second repair on
the legal placement ended at +0.001 ps. After legalization (``3_6_check_place.txt``, SS, ``func``, ideal clocks)::

    info  func slow: worst setup slack 0.0 ps
    info  func slow: worst hold slack 9.8 ps
    info  func fast: worst setup slack 147.3 ps
    info  func fast: worst hold slack -2.0 ps
    info  func: tns max 0.00
    info  553494 standard cells, 0.8% SLVT
    0 failed

The tree step's enable hook found the enable net without placement buffers (``0 buffers removed``, FLW-0937).
``signoff run --early`` on this database passed every check that it runs (placement, exceptions, constrained,
sdc; the lock was not compared, because the run was made from a copy of the tree outside the project).

First tree step
===============

The first tree step ran the clock scripts of 4ac52c3. It put 179 balance buffers ahead of the root gates and none
after them (FLW-0956), and the branch balance ended with means of 1,005 to 1,021 ps at SS. With the synchronizer
beside the enable register, the register's input had gained 335 ps over run 23 (-128.1 to +207.2 ps), and the
enable hook moved the register to a chain of its own::

    [INFO FLW-0977] enable register: gates' enable slack -131.8 ps and its input's 207.2 ps with the free clock;
    clocked 168.9 ps earlier by 35 buffers from the clk pin, now 43.2 and -40.8 ps

The input lost 248 ps for a shift of 169 ps, because the chain from the pin shares only the pin with the free
registers that launch the input's paths, where the free branch had shared part of the tree (reconvergence
pessimism). The design rule repair after the restitch then stopped the step after 50 minutes::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_fwd_transpose/_5856_/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_fwd_transpose/wr_done
    Error: cts.tcl, 90 RSZ-3006

It ran after the clock cells had been held from repair, and the held cells include every clock gate, whose enable
pins are then loads that the repair may not touch. Commit 2deabb8 runs the design rule repair before the clock
cells are held, and builds the enable register's chain to four fifths of its estimate and then lengthens it until
the two slacks are about equal.

Second tree step
================

The second tree step, with the clock scripts of 2deabb8, started at 17:08 at 8 threads. The tree builder took
449 s (381 s in the first step, which had run alone), and the branch balance ended with means of 1,010 to 1,031
ps at SS. The restitch cut the changes of clock leaf along the chains from 60,967 to 10,152. The enable hook
found a worse gate slack than the first step had, and the second pass of its chain did not bring the two slacks
level::

    [INFO FLW-0977] enable register: gates' enable slack -158.1 ps and its input's 206.9 ps with the free clock;
    clocked 168.8 ps earlier by 36 buffers from the clk pin, now 16.8 and -43.4 ps

The sum of the two slacks, -26.6 ps, is what the enable loop has over its two cycles with the clocks that this
tree gives. In run 23 the ``inv_col`` gate's clock arrived 718 ps before the enable register's, and moving the
register's clock only moves slack from one side of the register to the other. The design rule repair then inserted 967 buffers in 292
nets in 261 s, and 16,805 clock cells were held. Setup repair of every failing endpoint started at -329.8 ps on
12,711 endpoints, the worst the enable of a clock gate in the descriptor intake (``u_desc_in/_578_/ENA``), with
an endpoint TNS of -942.0 ns. About 50 minutes in, it stood at::

    4914* |     113 |    1834 |      278 |      4 |   141 |    +0.0% | -188.032 |  -124269.6 |  -152348.6 |  12711 | u_desc_in/slot_q\[169\]$_DFFE_PP_/D

The setup repair ended after 4,062 s at -150.6 ps with 4,208 failing endpoints and an endpoint TNS of -88.9 ns
(flow's figures, both corners loaded)::

    final |     119 |    3624 |      341 |      4 |   171 |    +0.0% | -150.612 |   -96981.5 |   -88862.4 |   4208 | u_desc_in/slot_q\[169\]$_DFFE_PP_/D

The hold repair took 1,049 s and 14,732 buffers and stopped short of its margin::

    final |       0 |   14732 |            0 |    +1.3% | -169.020 | -6973.167 | u_reset_sync/stage1_q$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The whole tree step took 2 h 35 min. Clock report (``4_clock_report.txt``, SS)::

    clk    enable               register slow         1     977.1     977.1     977.1       0.0
    clk    free                 register slow      8710     961.9    1050.3    1169.9     208.0
    clk    u_cg_inv_col         register slow     19348     951.5    1032.6    1098.0     146.5
    clk    u_cg_inv_row         register slow     20579     966.4    1054.8    1112.5     146.1
    u_resid_buf/u_sram_u0.u_macro            slow      1049.3         -1.0
    0 failed

Timing after the tree
=====================

The same census as in run 23 on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - setup WNS, endpoint TNS at SS
     - -223.0 ps (``scan_out[5]``), -408.5 ns
     - -185.9 ps (transpose SRAM write data), -141.7 ns
   * - functional endpoints below -47 ps and below -100 ps
     - 3,687 and 460
     - 750 and 28
   * - root gate enables met, worst
     - 8 of 10, -149.9 ps
     - 9 of 10, -14.8 ps (``inv_col``)
   * - hold endpoints below 0, worst
     - none
     - 110 at SS (-116.2 ps), 228 with SS and FF

The functional misses below -47 ps::

     304    -84.4 u_inv_col -> u_inv_col
     179    -78.5 u_inv_row -> u_inv_row
     104    -75.9 u_fwd_row -> u_fwd_row
      87   -185.9 u_fwd_transpose -> u_fwd_transpose
      26   -121.8 u_sched -> u_resid_buf

The worst are the write data of the forward transpose SRAM (``tile_word[0]`` to ``u_sram0`` ``wd_in``). The hold
misses are of two kinds. The worst, -116.2 ps, is the scan input of the first ``rst_n`` synchronizer stage, which
follows the enable register in its chain: that register is now clocked early, so its output reaches the next flop
before that flop's own edge, and the hold repair did not mend it. The other 70 at SS lie inside the residual
buffer, between entry registers whose clocks arrive 241 ps apart (-85.8 ps at ``entry[83]``).

Own checks
==========

``make checks`` with ``CHECK_ODB`` on ``4_cts.odb`` and placement parasitics::

    PASS scan shift: 16 chains, 82807 flops
    PASS reset: no control output unknown after any reset
    PASS slvt share: 1.48%, at most 28%
    PASS idle power: 4.54% of the sustained-workload figure, at most 15%
    PASS utilization: 54.29% at the floorplan (54%), 59.46% final
    checks: 5 passed, 0 failed

The scan shift simulation has no delays, so it does not see the hold miss on the scan path out of the enable
register. The idle power is an estimate on placement parasitics.

Not run
=======

Global and detailed routing of this database.

Trial: delay on the scan input after the early register
=======================================================

A later trial on this tree database (``4_cts.odb``, placement parasitics, both corners loaded, ``func``
constraints) looked at why the hold repair stopped. The worst hold path runs from the early enable register to the
scan input of the ``rst_n`` synchronizer's first stage, whose clock arrives 267 ps after the register's at SS. The
repair had put three buffers on that input, and its worst endpoint stayed there through all 10,130 of its
iterations (-249.1 ps at the start, -169.0 ps at the end, with its margin), so it never reached most of the
endpoints behind it::

    adv_en$_DFF_P_/CLK  855.7    u_reset_sync/stage1_q$_DFF_P_/CLK  1122.8    slack -116.2 (VIOLATED)

Eight ``BUFx2`` put on that input alone by ``insert_buffer -load_pins`` took its slack to above 0 at SS and to
-24.2 ps at FF, with 524.2 ps of setup slack left on the path. A second hold repair on that database (margin 10
ps) then inserted 1,155 buffers in 1,740 iterations:

.. list-table::
   :header-rows: 1

   * - Hold endpoints below 0
     - SS
     - FF
   * - after the tree step
     - 110 (75 in ``u_resid_buf``), worst -116.2 ps
     - 226 (96 in ``u_resid_buf``), worst -111.5 ps
   * - with the delay on the scan input and a second hold repair
     - none
     - 30 (2 in ``u_resid_buf``), worst -31.1 ps

The 30 left at FF are descriptor inputs into the intake's slot registers (``desc_data[2]`` to
``u_desc_in/slot_q[98]``, -31.1 ps) and the scan input above. The residual buffer's misses were therefore left by
a repair held up on one endpoint, not by the skew between its registers. The flow does not yet give the scan path
out of the early register a delay of its own (about twelve ``BUFx2`` at FF, or a lockup latch), and the trial's
database was not kept.
