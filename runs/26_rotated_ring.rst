============================================================
Run 26: rotated plane ring, re-read queue of 16, written flag
============================================================

The RTL of 7abc2ed taken through synthesis, placement and the tree step with the flow of that commit, at 8
threads, from an empty build folder. Against the RTL of run 24 (d8cc222) it changes four things:

- the written-block flag of a plane SRAM follows its count when a retiring plane-candidate meets that SRAM's written
  report in the same cycle, so a V plane-candidate no longer issues before its words are written (ece47ea);
- the re-read queue has 16 entries, sized from the timeline, so 4x8 and 8x4 meet one plane-candidate every 8
  cycles (7cbf362);
- a 32x32 plane is stored rotated and freed word by word during its last re-read, so one-candidate 32x32 blocks
  run at 1,024 cycles per transform block (c83c5f3);
- the unused carry-save multiplier module is gone.

The shift constraints and the placement check of 0b4f775 and the skid buffer change of d6ec200 came after the run
started and are not in it.

Synthesis
=========

Synthesis took 22 minutes. ``make unit-cells`` on ``1_2_yosys.v``::

    unit                         module                  cells   flops  gates  buf/tie  srams  share
    u_inv_row                    uvtx_inv_pass          124870   20930    352     7705      0  22.6%
    u_resid_buf                  uvtx_resid_buf           9103    2404     16      737      4   1.6%
    u_sched                      uvtx_sched              10433    1988     28      726      0   1.9%
    total                                               551805   85373   1924    36360      8

That is 515,445 cells without buffers and ties (548,918 in all in run 22), against the size check's 156,000.

Placement
=========

Global placement took 17 minutes and its check passed. The setup repair before legalization started at -403.7 ps
on 9,134 endpoints (-459.2 ps in run 24) and ended after 43 minutes at -136.0 ps on 1,208, where run 24 had reached
-38.3 ps. The second repair on the legal placement ended at -133.8 ps on 6 endpoints. The placement stage took 72
minutes. After legalization (``3_6_check_place.txt``, ideal clocks, placement parasitics)::

    info  func slow: worst setup slack -133.8 ps
    info  func slow: worst hold slack 12.8 ps
    info  func fast: worst setup slack 19.7 ps
    info  func fast: worst hold slack -8.1 ps
    info  func: tns max -356.08
    info  557070 standard cells, 0.8% SLVT
    0 failed

Every failing endpoint is an entry bit of the residual skid buffer, on the path from the ``resid_valid`` port
(377 ps of input budget) through the take enable and a buffer tree to the 168 entry bits::

    377.0  383.2 v resid_valid (in)
           449.9 v u_resid_buf/_09254_/Y (AND2x4_ASAP7_75t_SL)
           498.7 v u_resid_buf/_09267_/Y (AND3x4_ASAP7_75t_SL)
                   ... six buffers ...
           793.7 ^ u_resid_buf/_09324_/Y (AO21x2_ASAP7_75t_SL)
           971.7 ^ u_resid_buf/entry[68]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
          -133.8   slack (VIOLATED)

The path is the same in the RTL of run 24, whose placement met. The plane buffer now also holds the rotated ring's
address and free logic, and the repair did not bring this fanout back within the budget; the placement of the two
runs was not compared. Commit d6ec200 takes ``resid_valid`` off it: the free
entry takes the port's data whenever ``resid_ready`` is high, and ``resid_valid`` moves only the count. Run 27
places that RTL.

Tree step
=========

The tree step took 1 h 40 min at 8 threads (2 h 35 min in run 24) and 13.7 GB. The balance put 101 delay buffers
ahead of the root gates (FLW-0956), and the enable hook clocked the gates' enable register early::

    [INFO FLW-0977] enable register: gates' enable slack -76.1 ps and its input's 182.2 ps with the free clock;
    clocked 108.7 ps earlier by 29 buffers from the clk pin, now 39.1 and 0.6 ps
    [INFO FLW-0979] 14 delay buffers on the scan path out of the enable register

So the enable loop closed over its two cycles with both ends positive (-26.6 ps in run 24), and the fourteen buffers
that d2b2466 puts on the scan input after the register ran in a tree step for the first time. The setup repair of
all 10,720 failing endpoints took 56 minutes, from -268.2 ps (a table clock gate's enable) to -229.7 ps with 3,278
endpoints left, the worst the ``resid_valid`` path of the placement. The hold repair took 550 s and 1,795 buffers
(14,732 in run 24) on 8,354 endpoints and stopped at -64.4 ps, hold TNS -0.18 ns, on the scan input of a re-read
word register of the plane buffer (``u_resid_buf/rr_word[64]``)::

    final |       0 |    1795 |            0 |    +1.1% | -64.397 | -181.009 | u_resid_buf/rr_word[64]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Clock report (``4_clock_report.txt``, placement parasitics, clock wires as M5), at SS::

    clk    free                 register slow      9005     777.6     846.6     939.2     161.6
    clk    u_cg_inv_row         register slow     20579     759.2     835.1     916.1     156.9
    clk    u_cg_resid           register slow      2061     814.7     851.9     973.5     158.8
    clk    u_cg_fwd_col         register slow     12478     787.9     852.5     903.2     115.3
    u_resid_buf/u_sram_u0.u_macro          slow       835.5        -11.1
    0 failed

Branch means lie between 829.5 and 852.5 ps (1,032.6 to 1,063.2 in run 24), the skew inside the free branch is 161.6
ps (208.0), and the SRAM clock pins arrive 11 to 13 ps before the free registers.

Timing of the tree database with the sign-off constraints of func (``constraints/func.sdc``, propagated clocks,
placement parasitics, both corners in one OpenSTA session, a script outside the flow): setup -321.0 ps at SS with
6,326 endpoints below 0 and 761 below -47 ps (750 in run 24); hold -105.2 ps at SS on 20 endpoints and -152.5 ps
at FF on 2,980. Every one of the worst setup and hold endpoints is in the plane buffer::

    u_resid_buf/entry[68]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1705.4 2026.4 -321.0 (VIOLATED)
    u_resid_buf/_15192_/ENA (ICGx4_ASAP7_75t_R) 1539.5 1801.8 -262.3 (VIOLATED)
    u_resid_buf/rec_room$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1699.0 1899.3 -200.3 (VIOLATED)
    u_resid_buf/rr_word[64]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  768.2  615.8 -152.5 (VIOLATED)   hold, FF
    u_resid_buf/entry[152]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  667.5  563.8 -103.7 (VIOLATED)  hold, FF

Besides the ``resid_valid`` path, the enables of four synthesis gates in the plane buffer miss by -240 to -262 ps.
They were first taken for the plane SRAM access gates; tracing their gated registers afterwards (in a session
with the slow corner alone) showed that each gates seven bits of the block records (``rec_q``, the head among
them), and that the record at the head launches the path to its own gate's enable through the end-of-plane decode.
The gate's clock pin lies at the leaf of the free branch, 124 ps of gate delay and two tree levels ahead of its own
registers. The plane SRAM access gates missed by -86.5 to -168.3 ps, and 117 gate enables missed in all, many of
them on gates over 4 to 16 registers. Run 28 decodes the records ahead and gates no group below 16 registers.

The figures of this section came from a script that estimated clock wires with the platform's 51 ohm/um, where the
flow uses M5 (run 27 record), and from one session with both corners loaded. The flow's hold repair, which works
with its own constraints (``constraints/flow.sdc``) and the M5 estimate, ended at -64.4 ps. On the run 27 tree the
two estimates gave -27.7 and -91.0 ps of hold at FF (run 27 record); run 26 was not timed again with M5.

What was not run
================

Routing, the final database, the GDS and every sign-off check of the layout. The own checks (``make checks``) were
not run on this database.
