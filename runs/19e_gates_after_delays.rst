=====================================================================
Run 19e: delays ahead of the root gates, scan chains in tree order
=====================================================================

Run 19d built the tree on the run 19 placement and stopped at -431.7 ps on the enable of the root clock gate
``u_cg_recon/u_icg``. The balance buffers of every engine branch stood after its root gate, so the gate's clock
arrived at 62.5 ps while the enable register ``adv`` was clocked at 910.9 ps, and an OR gate and 135 ps of wire
with a 408 ps slew followed it. Hold stopped at -187.2 ps on a shift path after 16,368 hold buffers: the chains
were stitched by leaf in order of location, and neighbouring leaves of different branches were clocked up to
274 ps apart.

This run repeated the tree step on the same placed database (``3_place.odb`` of run 19, tree of 365c8e4) with
the clock scripts of 2dd1a99 and a025ae5, at 4 threads:

- ``flow/post_cts.tcl`` puts the balance buffers of each engine between the ``clk`` pin and its root gate, and
  after the gate only one repeater for each 60 um of the gate's wire to its tree (none were needed here).
- ``flow/pre_cts.tcl`` removes the placement buffers on the root gates' enable net (four) and places the cell
  that drives it between the two rows of gates. With the RTL of run 19 that cell is the OR gate (``_086_``),
  whose inputs ``adv`` and ``rst_gate`` stay where placement put them. The RTL of c8bbc60 replaces it by one
  register, which is not in this run.
- ``flow/scan_reorder.tcl`` deals the leaves to the chains depth first down the tree, later children first.

A first start with an unfinished copy of the reorder script stopped with FLW-0967 (no arrival read, because timing
was not updated before the path iterator). The script now updates timing first, and the run was started again
from a copy of the scripts.

Results
=======

On this tree database the project's own checks passed (``make checks`` with ``CHECK_ODB``, placement parasitics):
scan shift through 16 chains of 82,807 flops, no control output unknown after any reset, SLVT 1.11%, idle power
4.07% of the sustained-workload figure (14.38 mW idle, estimate) and utilization 54.25% at the floorplan and
59.04% here.

The tree step took 3,826 s (11.7 GB). The branch means lie between 856.2 and 881.2 ps at SS, the free branch
skew is 167.8 ps and the largest gated branch skew 181.6 ps (``u_cg_inv_row``); the SRAM clock pins arrive 14.5
to 17.4 ps before the free registers (``make clock-report``, 0 failed). The clock structure is as in run 19d, with
107 balance buffers ahead of the root gates and 31 trunk nets on double width and spacing.

Hold repair now ends clean::

    [INFO RSZ-0046] Found 6423 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -121.468 | -70817.367 | u_sched/pc_ctx[9]$_DFF_P_/D
    final |       0 |   12748 |            0 |    +1.0% |  10.003 |   0.000 | u_fwd_transpose/wr_ctx[45]$_DFF_P_/D

Setup repair (worst 2% of endpoints, as committed) started at -991.8 ps on ``scan_out[14]``, an unbuffered wire
from a chain end to its pin, and ended at -321.7 ps on a shift path (``u_desc_in/slot_q[165]`` scan input). The
tree order puts some hops between leaves far apart, and the flow times shift paths at the ``func`` clock, as
sign-off does in ``func``: the unconditional scan input setup and hold arcs of ``SDFHx1`` remain under the
scan enable's case analysis (seen on the run 19d database with ``constraints/func.sdc``).

.. list-table:: After the tree and repair, SS, ``func``, placement parasitics, clock wires as M5 (census)
   :header-rows: 1

   * - Figure
     - Run 19d
     - Run 19e
   * - hold endpoints before repair, hold buffers, hold WNS after
     - 11,886, 16,368, -187.2 ps
     - 6,423, 12,748, +10.0 ps
   * - setup WNS and TNS after repair
     - -431.8 ps, -374.2 ns
     - -321.7 ps, -872.8 ns
   * - failing setup endpoints on scan inputs and scan outputs
     - 0
     - 18 (TNS -2.7 ns)
   * - functional endpoints below -47 ps and below -100 ps
     - 3,351 and 210
     - 7,858 and 2,816
   * - root gate enable slack, worst and best of ten
     - -431.8 (``recon``) and -267.6 ps (``rate``)
     - -287.8 (``inv_col``) and -32.4 ps (``rate``)

The root gates' clocks now arrive 353 ps later (``u_cg_recon/u_icg/CLK`` at 1,358.4 ps for the next edge, against
1,005.5), but the enable path still misses: ``rst_gate``, clocked at 927.5 ps, drives the OR gate beside the pins
over a long wire (202.4 ps and a 358.5 ps slew), and the OR takes 182.0 ps. With one register beside the gates
(c8bbc60) that wire and that gate go, which run 21 measures.

The shift path hold misses that set run 19d are gone. Before repair, the same reorder on the run 19d database
left 15 failing scan inputs at SS and 32 at FF, against 2,553 and 3,250 with leaves in order of location (scripts
run on that database, not a flow stage). The functional setup figure is worse: the endpoints of the inverse row
and column passes are about 45 ps worse on average than in run 19d, with the hold repair now complete (its
buffers sit on those passes' short paths, whose endpoints also take long ones) and the same 2% setup repair. That
cause is inferred from the endpoint lists, not shown path by path.

The restitch of the chains also moved one functional load of run 19's database: chain 1's last flop reached its
scan output through a buffer that fed other loads as well, and the restitch moved that buffer with the port to
the new last flop (found in run 21, see its record). The figures above are from that database, fault included.
The own checks passed on it because none of them compares the function.

Not run
=======

Routing, and a setup repair beyond the worst 2% of endpoints.
