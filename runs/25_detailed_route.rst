==============================================
Run 25: detailed route of the run 23 database
==============================================

Detailed routing started from the global route of run 23 (``5_1_grt.odb``: RTL of d8cc222, run 22 placement,
clock scripts of a4da13d, no overflow after nine extra congestion iterations). Run 13 had shown that the router
needs more than the machine's 48 GB at this size, so the machine was given swap (a 40 GB swap file at the start,
74 GB in all by the end of the first iteration). The router ran in a session of its own at 14 threads, with the
access points that the global route step had kept in the database (``-no_pin_access``) and ``-droute_end_iter
1``, which was meant to stop it after the first iteration and write the database as a checkpoint::

    read_db 5_1_grt.odb
    set_thread_count 14
    detailed_route -output_drc drc.rpt -output_maze maze.log -no_pin_access -droute_end_iter 1 -verbose 1 \
      -drc_report_iter_step 1
    write_db route_iter1.odb

First iteration
===============

Reading the guides took 26 s and track assignment 5 min 6 s, and the first iteration started at 11.0 GB. It grew
by about 3.5 GB a minute until its first tenth of the work was done, and then held near 47 GB resident while the
rest went to swap, which peaked at 44.8 GB (80 GB in all). Swap traffic stayed at a few MB/s, and the router kept
14 threads busy throughout (1,300 to 1,430% of a core), so swap cost it little time. Run 13 had been stopped by
the kernel at 47.3 GB in the same phase, before its first progress line::

    Completing 10% with 31736 violations.
        elapsed time = 00:12:19, memory = 47061.49 (MB).
    ...
    Completing 100% with 252225 violations.
        elapsed time = 03:25:52, memory = 39101.35 (MB).
    [INFO DRT-0199]   Number of violations = 314591.
    [INFO DRT-0267] cpu time = 34:59:40, elapsed time = 03:27:08, memory = 39455.80 (MB), peak = 47805.29 (MB)
    Total wire length = 5581618 um.
    Total number of vias = 7578617.

The violations of the first iteration by kind and layer (router's table)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   4610      0   2188      0    455      0     75      0
    EOL                  0      0  16996      0   5645      0   4280      0    363      0     71      0      3
    Metal Spacing     1601      0   8864      0  16064      0   7246      0    578      0    253      0      3
    Recheck            195      0  32717      0  21014      0   6740      0   1322      0    340      0     38
    Short                0      5  36143   1768   9959    241  11634    190   1010     95   1357     31     23
    eolKeepOut           0      0  77832      0  18914      0  21166      0   1883      0    317      0      9

Of the violations 78% lie on M2 and M3 (172,566 and 71,609), where the cell pins are reached, and M2 alone has 36,143 shorts
and 77,832 end-of-line keep-out markers. The wire length by layer is 1.10 m on M2, 1.58 m on M3, 1.54 m on M4,
0.60 m on M5, 0.67 m on M6 and 0.10 m on M7, 5.58 m in all against the global route's 6.59 m.

The iteration bound
===================

The router counts its iterations from 0 and runs the last one that ``-droute_end_iter`` names, so it went on to
a second iteration at 02:09 instead of writing the database. The second iteration ran into swap. For its first 25
minutes only the router's main thread ran, at 20 to 50% of a core, with swap traffic of about 80 MB/s in and 65
MB/s out; its workers then ran on 14 threads for a while and it reached its first tenth::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 293150 violations.
        elapsed time = 00:35:10, memory = 36125.57 (MB).

Twenty minutes later the main thread was again running alone and waiting for swap (91% of the machine idle, 80
MB/s in and 70 MB/s out), and after 61 minutes the iteration had not passed 10%. About 40% of the router's memory
was in swap by then, and the steps that run on one thread between the batches of workers visit the whole design,
so each of them waits on swap throughout. At that rate the iteration could not end within the session, and the
router was stopped by hand at 03:10. Nothing of the routing was written, since the router writes the database
only at its end.

``flow/detail_route.tcl`` now names iteration 0 as the last, so that the route stage writes its database after
the one iteration that fits this machine, where it had named 3 (four iterations). It also passes
``-no_pin_access``: the global route step runs the pin access (53 min at 8 threads in run 23) and keeps the access
points in the database, and the router found and used them here.

The route stage of the Makefile now stops at its start where memory and swap together are short of 96 GB,
since the router reached 80 GB here.

Not run
=======

No routed database was written. Fill, the final database, extraction, the GDS, the views and every layout, timing
and deck check of the sign-off command have not been run on this routing. The violation counts above are the
router's own, not those of the sign-off command's routing check. With one iteration and the database written,
the route stage should take about 3.5 hours at 14 threads on this machine (about 6 at the flow's 8 threads, not
run).
