==============================================
Run 18: output unit fenced beside the level pins
==============================================

Run 17 left the ``level_ready`` input at -104.4 ps, because the output unit was placed 250 um from the east pins.
This run took the run 17 netlist and floorplan (RTL of fe32bc3, flow of e02e100) through global and detailed
placement again, with one change: a hook before the first global placement fenced the unit's cells into an
exclusive region at the east edge, 24.03 x 32.94 um at (485.08, 196.56) um, the top of the east pin band where
the level pins stand (y = 212.9 to 223.7 um). The box holds six times the unit's synthesized area of 131.4 um2 on
whole rows and sites. Global placement and its check passed (0 failed).

.. list-table:: Detailed placement, SS, ``func``, ideal clocks, census of the placed database
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - setup WNS and TNS
     - -104.4 ps, -12.7 ns
     - -151.2 ps, -33.2 ns
   * - endpoints below -47 ps
     - 15 (6 of ``level_ready``, 9 in the lanes)
     - 127 (none of ``level_ready`` or the output unit, 109 in the lanes)
   * - setup repair before legalization
     - -393.3 to -108.3 ps, 852 endpoints left
     - -577.9 to -155.9 ps, 1,564 endpoints left
   * - SLVT share
     - 0.6%
     - 0.7%

The fence did what it was for: no path of the output unit or its ports is below -47 ps. The run as a whole is
worse, because the wirelength-driven placement came out differently elsewhere. The worst path runs from the
residual buffer's room flag through the scheduler and the derivation unit to the enable of the descriptor
intake's 96 data registers, and spends 400 ps of wire buffers on that enable's fan-out::

     1    1.2   28.8   58.5   58.5 ^ u_resid_buf/rec_room$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1   41.4   29.8  107.7  206.2 v u_sched/wire8229/Y (BUFx16f_ASAP7_75t_SL)
     2    2.5   32.0  150.2  356.4 v u_sched/_07930_/Y (AND4x2_ASAP7_75t_SL)
     ...
     2   26.9   16.0   21.8  508.5 v u_desc_in/_445_/Y (BUFx12f_ASAP7_75t_SL)
     1   18.9   24.7   93.8  602.3 v u_desc_in/wire4729/Y (BUFx16f_ASAP7_75t_SL)
     3   21.2   16.2   40.9  701.8 v u_desc_in/wire4728/Y (BUFx16f_ASAP7_75t_SL)

The lane endpoints between -47 and -69 ps are of the classes of run 16 at a smaller size (bank writes, output
register, operand registers). With one placement each, the two runs do not tell the fence's cost from the
variation of the placement, so the fence was not put into the flow. The next trial is the fence together with a
registered accept enable for the descriptor intake, and the lane keep of 5d4f916.

Not run: the tree step, the floorplan check and ``signoff run --early`` on this database.
