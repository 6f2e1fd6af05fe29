=================================================
Run 17: registered lane selects, placement repair
=================================================

Run 16 left 2,158 endpoints below -47 ps after placement, 2,103 of them in the kernel lanes. A timing report of
its placed database (placement parasitics, SS, ``func``, ideal clocks) gave the shape of each class:

.. list-table:: Worst paths of run 16 by class
   :header-rows: 1

   * - Class
     - Endpoints below -47 ps
     - Worst (ps)
     - Where the time went
   * - lane control to bank word
     - 1,241
     - -82.1
     - butterfly coefficient select (90 ps) and its fan-out, add, clamp select, write select
   * - lane control to operand register
     - about 300
     - -97.0
     - address decode of the fetch (280 ps) before the 40-word select
   * - rotation accumulator to vector output
     - 100
     - -83.4
     - 4x4 output butterfly, then an 18-bit clamp and a 16-bit saturation in series
   * - output register to lane output
     - 42
     - -92.9
     - Round2 add, then the 16-bit saturation compare after it
   * - constant multiplier stage 1 to result
     - about 30
     - -78.2
     - two carry adds of the rounding constant before the carry-save tree, then the final add
   * - context to owner table (controllers)
     - 37
     - -79.3
     - context decode of a loaded vector before the owner update

RTL changes
===========

The RTL of fe32bc3 changes no cycle of the design. Each lane decodes the next cycle's source words, bank loads and
unit writes from the control on its way into the lane register, so a fetch is an AND-OR of registered one-hot
selects, and each bank word takes its writer by a registered select. The rotation unit and the constant multiplier
give their write flags and words a cycle ahead of their results for this. The butterfly operands take their
coefficient's sign or zero on the way into the operand register, one copy for each output. The vector output
saturates the butterfly sums to 16 bits directly and the clamps test the bits above the range, so no compare
follows an add. The output rounding decides its limits from the shifted value in parallel with the add. The
constant multiplier forms its rounding offset in stage 0 and registers its product in carry-save form, with the
final add in the write cycle. The pass controllers take a loaded vector's configuration, unit spans and last-element
flag from registers written at earlier beats.

These were checked as follows, and nothing else was:

- ``signoff run --only lock,design,bench``: fifteen of fifteen items, with the figures of before (16.00 cycles per
  8x8 with one, two and four candidates, intra 4x4 latency 48, inter 4x4 72, every size's latency unchanged).
- ``signoff run --only coverage,mutants``: 100% of 3,233 lines and 1,648 of 1,649 branches; 27 of 30 and 19 of 20
  mutants caught.
- A SAT proof in Yosys that the new clamp, saturation and rounding functions equal the old ones for the widths of
  each pass, which failed as it should with one term taken out of the new rounding.
- A bounded equivalence check (four cycles, the first two skipped) of the constant multiplier's result against
  the old module at work widths 19, 20 and 21, which failed with the low carry left out.
- A side-by-side simulation of the old and new controllers over all bench runs, comparing the lane control and
  the early outputs on every edge (732,101 comparisons, no mismatch).

A lane of the inverse row pass synthesized alone takes 37,897 cells and 5,013 flops, against 38,456 and 4,744.
The whole design synthesizes to 552,920 cells, 516,481 without buffers and ties, and 84,727 flops (548,680 cells
in run 14).

Flow changes
============

The placement repair (``flow/place_repair.tcl``) now moves each port buffer to its pin before repair, since a port
has no slew limit and repair_design left the wire from a buffer placed beside its register to the pin unbuffered
(67 fF and 992 ps of slew into ``level_data[83]`` in run 16). It also sets the flow's dont-use list, which the
detailed placement step does not set: the run 16 repair had put 239 of those cells into the design. A fence of the
output unit along the whole east pin band was tried in one global placement of the run 16 netlist and withdrawn,
because it stretched the unit's own control over 225 um (-1,807.7 ps inside it) and pulled the reconstruction and
cost units east.

Placement
=========

Flow of e02e100 at 8 threads, from synthesis. The repair started at -393.3 ps and 784 ns of endpoint TNS on 10,204
endpoints, and took 2,204 s::

    final |      38 |    4335 |      507 |      0 |   191 |    +0.1% | -108.294 |   -31445.7 |   -12492.4 |    852 | u_out/level_valid$_SDFFE_PP0P_/D

.. list-table:: Detailed placement, SS, ``func``, ideal clocks (``3_6_check_place.txt`` and a census)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup WNS and TNS
     - -97.0 ps, -291.1 ns
     - -104.4 ps, -12.7 ns
   * - endpoints below -47 ps
     - 2,158 (2,103 in the lanes)
     - 15 (9 in the lanes)
   * - worst hold at SS and FF, ideal clocks
     - no miss at SS
     - 12.5 ps and -4.9 ps
   * - setup at FF
     - not read
     - +27.0 ps
   * - standard cells, SLVT share
     - 551,253, 1.32%
     - 559,381, 0.6%
   * - setup repair time
     - 3,879 s
     - 2,204 s

The lane classes are gone but for nine endpoints between -47.0 and -52.0 ps. Four of those start at a butterfly
correction bit of another lane: the registers of those bits depend on the control alone, so synthesis merged the
four lanes' copies into one, which the keep on the other lane registers prevents. The WNS is now set by the
``level_ready`` input, whose budget leaves 443 ps: the output unit was placed 250 um from the east pins, and the
input crosses that distance in 300 ps before the skid buffer's logic::

     1    3.0   22.6   10.3  482.3 v level_ready (in)
     1   28.4   16.8   24.0  506.2 v wire12885/Y (BUFx12f_ASAP7_75t_SL)
     1   40.0   29.6  108.8  615.1 v wire12883/Y (BUFx16f_ASAP7_75t_SL)
     2    2.6   27.3  167.5  782.5 v input385/Y (BUFx6f_ASAP7_75t_SL)
     ...
                19.2    0.0  995.3 v u_out/level_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)

The six endpoints below -47 ps outside the lanes are all of that input (``level_valid``, the clock gate of the
output register, the spare register and its count).

Not run
=======

The placed database was not checked with ``make check-floorplan`` or ``signoff run --early`` (CI runs both on the
global placement). Timing at TT and the shift mode were not read.

The layout picture of the README (``runs/layout_placed.png``) is this run's placed database, written by
``scripts/layout_image.tcl``.

Run 17b: clock tree
===================

The tree step of the flow of 9048c80 (three balance passes, a floor of 16 ps a buffer) ran on the run 17
placement. The balance passes left the register branch means at SS between 897.7 and 916.1 ps (``make
clock-report``), 18 ps apart, against 802 to 867 ps in run 16b, and the eight SRAM clock pins at 906.7 to 908.5
ps, 7 to 9 ps after the free registers. The insertion delay rose by about 90 ps, because the slowest branch of
the first pass, the free branch at 892 ps, set the target of the others.

Setup repair after the tree ended at -509.6 ps and 343 ns of endpoint TNS on 9,102 endpoints, stuck on the enable
of the output unit's register clock gate (``u_out/_3234_/ENA``). That enable is formed from the ``level_ready``
input, whose budget counts from the mean register clock arrival, while the gate's clock arrives early in its
branch, and the input crosses 250 um from its pin. Hold repair put in 17,782 buffers and left -243.9 ps at a scan
input of the cost unit's result FIFO. These figures use placement parasitics. Scan, reset, SLVT and idle power
checks were not run on this database.
