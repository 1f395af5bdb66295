Time of make signoff: run R11 and the order that follows it
===========================================================

``make signoff`` from a clean checkout of commit 1f8a51a (run R11, with the tile T9) took 9 hours 9 minutes of
machine time over two sessions, and a session can end at eight hours. From commit 8b406c6 on, it runs each part as
soon as what it reads is built, on at most the machine's 15 cores, so that a clean run can end within six hours.

Run R11, stage by stage
-----------------------

The times come from the ``.done`` stamps and the logs of R11's build folder and from its ``make`` log. The session
ended at 03:50 UTC in the top's ECO stage, and ``make signoff`` was started again in the same checkout at 04:18. That
ECO stage then ran again from its start, so its first four minutes were lost. The rows marked "resumed" come from
the second session. The tile ran at low priority beside R10's sign-off run and the experiments of that record
(Top routed to GDS, section Rebuild from a clean checkout), so its stages took longer than on a machine of their own:
the tile's detailed routing took 47 minutes at six threads in run T5 and about an hour in the clean rebuild of T8.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - From (UTC)
     - To
     - Minutes
   * - Tile synthesis
     - 6
     - 22:30
     - 22:34
     - 4.0
   * - Tile floorplan and placement
     - 6
     - 22:34
     - 22:51
     - 16.9
   * - Tile flow gate
     - 6
     - 22:51
     - 22:54
     - 2.5
   * - Tile clock tree
     - 6
     - 22:54
     - 22:56
     - 2.4
   * - Tile global route
     - 6
     - 22:56
     - 23:05
     - 9.2
   * - Tile detailed route and fill (11.5 GB at its peak, 4.7 threads busy on average)
     - 6
     - 23:05
     - 00:37
     - 91.5
   * - Tile ECO stage (every net routed again)
     - 6
     - 00:37
     - 02:18
     - 101.7
   * - Tile Vt stage
     - 6
     - 02:18
     - 02:22
     - 3.2
   * - Tile final stage
     - 6
     - 02:22
     - 02:25
     - 3.6
   * - Top: the tile's views
     - 8
     - 02:25
     - 02:28
     - 2.4
   * - Top synthesis
     - 8
     - 02:28
     - 02:29
     - 1.4
   * - Top floorplan and placement
     - 8
     - 02:29
     - 02:55
     - 25.5
   * - Top flow gate
     - 8
     - 02:55
     - 03:05
     - 9.9
   * - Top clock trunk and tree
     - 8
     - 03:05
     - 03:11
     - 6.1
   * - Top global route
     - 8
     - 03:11
     - 03:19
     - 8.6
   * - Top detailed route and fill
     - 8
     - 03:19
     - 03:46
     - 27.2
   * - Top ECO stage, stopped by the session's end
     - 8
     - 03:46
     - 03:50
     - about 4, lost
   * - Top ECO stage (resumed)
     - 8
     - 04:18
     - 04:58
     - 39.9
   * - Top Vt stage (resumed)
     - 8
     - 04:58
     - 05:00
     - 2.3
   * - Top final stage (resumed)
     - 8
     - 05:00
     - 05:11
     - 11.2
   * - Tile sign-off run (resumed)
     - 4
     - 05:11
     - 06:26
     - 74.4
   * - Top sign-off run, after the tile's (resumed; drc ended 91.9 minutes in, mutants 56.4)
     - 8
     - 06:26
     - 07:58
     - 92.0
   * - Own checks of the tile, beside the sign-off runs (resumed)
     - 2
     - 05:11
     - 05:17
     - 6.1
   * - Own checks of the top (resumed)
     - 2
     - 05:17
     - 05:24
     - 6.2
   * - Scan shift of both levels (resumed; tile 7.3, top 9.6)
     - 2
     - 05:24
     - 05:40
     - 16.9
   * - Power report, with the analysis views (resumed; views 2.0)
     - 3
     - 05:40
     - 07:10
     - 89.1
   * - Flat timing, with the analysis views again (resumed; views 2.4, four sessions 54.9)
     - 3
     - 07:10
     - 08:07
     - 57.3

The tile took 3 hours 55 minutes, the top's views and flow 2 hours 14 minutes (and the four lost minutes), and the
checks 2 hours 56 minutes (05:11 to 08:07), 549 minutes in all. Three things set that length: the tile shared the
machine and used six threads, the checks waited for the top's final stage although the tile's half of them needed
only the tile, and the scripts ran one after the other, the power report and flat timing alone taking 146 minutes
beside the sign-off runs' 166.

The power report's 87 minutes
-----------------------------

The power report of R11 (``scripts/power_report.py`` on three threads, its log ``build/signoff/power-report.log``
and its files under ``build/analysis/power``) spent its time as follows, from its log and its files' dates:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Cell models from the Liberty files
     - 0.1
   * - Verilator's conversion of the bench on the netlists (one thread)
     - 16.4
   * - C++ compile of that model, 768 MB in 700 files, three jobs at ``-O0``
     - 40.5
   * - The workload run whole on the netlists, for its verdict and its windows
     - 5.6
   * - The three windows, side by side
     - 7.5
   * - Each leaf pin's activity from its net's
     - 0.7
   * - OpenSTA: cells, netlists and the flat parasitics (2.0 GB) read
     - 7.2
   * - OpenSTA: full load with the delays, then eight lanes and idle
     - 9.2
   * - In all
     - 87.2

The model is large because every net of both netlists is traced, which the report needs, since each leaf pin takes
its net's activity: Verilator wrote trace code for 576,000 signals (418 MB) and gave each of the 16 tile copies
code of its own (368 MB). Verilator's hierarchical mode, which would convert the tile once, can't serve: on a
two-level test design its SAIF trace stopped with an assertion in ``verilated_saif_c.cpp`` ("Activity must be
declared earlier"), and its VCD trace held only the top's nets. The model therefore stays as it is.

Two steps are not needed by the three windows, and from commit 55ba3ad on the report no longer waits for them:

- The run of the whole workload before the windows only found the windows and the bench's verdict. The windows now
  come from the workload on the RTL, built and run on one thread while Verilator converts the netlists (3 minutes).
  The idle window is the workload's last phase, so its run on the netlists goes to the workload's end, and it must
  end in ``BENCH PASS`` and print the same windows. A window that differs is recorded again with the netlists' own.
- OpenSTA read the cells, the netlists and the parasitics and found the delays only after the activity was
  recorded. The session now starts with the report, reads everything and finds the delays on one thread during
  the conversion (6 and 10 minutes in the two runs below), waits for the activity, and then takes the report's
  three threads for the loads.

Both were checked on R11's build: its analysis views (the netlists and parasitics that R11's flat timing wrote from
the final databases of R11 and T9) were copied into this session's build folder, and the report ran on them twice
with three threads, the second time as committed. In both runs every file that the report writes from the activity
on is byte for byte the same as R11's: the three pin SAIF files, each load's power and instance reports, and the
summary::

    load   cells_mW  tiles_mW  top_mW  tile_min_mW  tile_max_mW  clock_mW  leakage_mW  sram_mW  annotated_pins
    full     377.720   360.226  17.494       22.291       22.792    53.133      1.2464    9.324        1938143
    eight    198.289   185.647  12.642        0.700       22.766    28.401      1.4452    9.324        1938143
    idle      19.174    11.239   7.935        0.701        0.704     3.669      1.6431    9.324        1938143
    idle / full  5.1% (limit 15%)
    eight / full 52.5% (limit 60%)

.. list-table::
   :header-rows: 1

   * - Run on R11's views
     - Build on the netlists (its C++ compile, by Verilator's report)
     - Windows and pins
     - OpenSTA after the activity
     - In all
   * - R11 (beside both sign-off runs)
     - 57.0 (40.2)
     - 13.8, after the whole run
     - 16.4
     - 87.2
   * - This session, first (OpenSTA on one thread throughout)
     - 28.7 (13.7)
     - 9.0
     - 9.4
     - 47.1
   * - This session, as committed
     - 34.0 (16.5)
     - 9.0
     - 7.3
     - 50.3

The machine was shared with other sessions' jobs in both runs of this session (load average 8 to 12 in the first,
22 to 28 in the second), and R11's report ran beside the two sign-off runs. The build itself is not changed by this
work, and its time moved with the machine's load (its compile took 13.7 and 16.5 minutes here, 40.2 in R11). What
the change takes off the report's path is the whole run (5.6 minutes in R11) and OpenSTA's reading and delays
(about 12 minutes in R11).

The order from commit 8b406c6 on
--------------------------------

``make signoff`` now runs each part as soon as what it reads is built, in three lanes (``mk/signoff.mk``), and
``make -n signoff`` shows the order:

.. list-table::
   :header-rows: 1

   * - Phase
     - Side by side
     - Threads at most
   * - Tile
     - the tile's flow alone: synthesis and placement on 6 threads as before, from the clock tree to GDS on 14
     - 14
   * - Top's flow
     - the top's views and flow (8); the tile's sign-off run (4); the tile's own checks, then its scan shift (2)
     - 14
   * - Top's checks
     - the top's sign-off run (9), after the tile's; the analysis views, then the power report (3); the top's own
       checks, its scan shift, then flat timing (3)
     - 15

The tile's stages from the clock tree on get 14 threads (``TILE_BACKEND_CORES``), because the tile runs alone until
its final stage and its detailed routing and ECO stage are most of its time. In R11 the router kept 4.7 of its six
threads busy on average. Its memory at 14 threads was not measured: at six it peaked at 11.5 GB, and even twice that
fits the machine's 47 GB with nothing else running. Fourteen leave one core to make and the stamps. Synthesis and
placement keep six threads, since CI places the tile beside its function checks, so ``make -n ci`` is unchanged.
Runs repeat exactly only at a fixed thread count, so the clock-tree and routing stamps now hold the count: a build
folder made with six threads redoes the tile from its clock tree, and the next tile is a new realization, not T9.

The top's flow keeps eight threads, so that it repeats R11's. The top's sign-off run gets nine, one more than in
R11, because drc is most of it and runs its windows side by side. Power and flat timing read the same analysis
views, which are written once under a stamp before either starts. Scan shift is split by level, so that the tile's
half runs in the second phase. Each part writes its own verdict (``scripts/signoff_part.sh``) and the summary joins
them in a fixed order, so a part that did not run or finish shows as ``FAIL``. A stopped run resumes with the same
command: the flow goes on from its last finished stage, and a part that passed in the last run on the same inputs
(the checkout's tracked files other than documents and pictures, its databases and its command line) keeps its
verdict instead of running again.

Expected time
-------------

The figures below are estimates from R11 and the runs named in them, not measurements of the new order.

.. list-table::
   :header-rows: 1

   * - Phase
     - Basis
     - Minutes
   * - Tile
     - R11's synthesis, placement, flow gate, clock tree, Vt and final stages (33); global route 8; detailed route
       35 at 14 threads (47 and about 60 at six threads in T5 and in the clean rebuild of T8); ECO stage 40 as
       committed, with every net routed again (its detailed route took about 55 minutes at six threads in T9's own
       build)
     - 116
   * - Top's flow
     - R11's top stages at the same eight threads, its ECO stage included; the tile's sign-off run (74) and the tile's
       scripts (14) end within it
     - 134
   * - Top's checks
     - the top's sign-off run, 92 minutes at eight threads in R11, about 85 at nine; the power report lane about 53;
       the own checks, scan shift and flat timing lane about 72
     - 85
   * - In all
     -
     - 335, about 5 hours 35 minutes

The margin under six hours is about 25 minutes, and the tile's ECO stage is the largest uncertain part: an ECO that
routes only the nets that its repair touched would shorten the tile's phase by most of those 40 minutes.

What was run
------------

The order was checked with ``make -n signoff`` and, in a scratch copy, with a stand-in Makefile whose flows and
checks were short waits: the parts ran in the order above, a failed flow left its later parts as ``FAIL`` in the
summary, and a run stopped in the top's sign-off run resumed with the finished parts kept. The new order has not yet
run on the real flows, so the 14 threads of the tile's back end and the times above are still to be measured by the
next clean run. ``make analysis-views`` on copies of the final databases of R11 and T9 wrote R11's netlists and
parasitics again (the same but for the SPEF files' date lines), and did nothing when run again. ``make -n ci`` gives
the same commands as before the change.

Measured in the session of run R12
----------------------------------

A clean run of commit a1049ff was started at 16:34:57 UTC and stopped at 16:52 in the tile's clock-tree stage, for
the reasons in the run record Top around tile T11, section Why R12 and not a clean run. In those 17 minutes, on a
machine with no other job, the tile's synthesis, floorplan, placement and flow gate ended (T11's own build: 25
minutes beside other jobs).

The top of R12 was then built around T11's build with the committed order, from the tile's views on (16:53 UTC).
Its times, with ``make signoff``'s parts beside it:

.. list-table::
   :header-rows: 1

   * - Phase
     - Minutes
     - Beside it
   * - The top's views and flow, 8 threads
     - 117 (R11: 134)
     - the tile's sign-off run (67 minutes, 4 threads), the tile's own checks and scan shift (8 minutes, 2
       threads), and a release run of the tile (about 80 minutes, 4 threads)
   * - The top's checks, to the last verdict
     - 72 (top sign-off run 71 on 9 threads, power report 41, own checks, scan shift and flat timing 63 on 3)
     - experiment E13's flow (8 threads) for the last 34 minutes

The tile's back end was not timed again. Its own build (T11) took 95 minutes in detailed routing and 67 in its
ECO stage beside other jobs; from commit 25b0709 on, the ECO stage routes every net directly (the path T11 took
after its incremental route failed), which takes the 19 minutes of the failed attempt off, and the flow gates time
their two modes side by side (about 5 minutes off the top's gate, 1 off the tile's).

The projection for a clean run of main is therefore: tile 17 (measured) + clock tree 3 + global route 12 + detailed
route 50 to 95 + ECO 30 to 48 + Vt and final 8, that is 120 to 183 minutes; the top's flow about 112; the checks
about 75; in all 5 hours 7 minutes to 6 hours 10 minutes, depending on the tile's detailed route on an idle
machine, which has not been measured at 14 threads. ``scripts/stage_times.py`` writes the stage table of the next
clean run from its build folder.

Measured: clean run R13
-----------------------

Run R13 is the first clean ``make signoff`` of the order above that ran to its end in one session: 22:39 to 03:33
UTC, 4 hours 55 minutes (294 minutes by ``scripts/stage_times.py``, whose table is ``runs/r13_stage_times.rst``).
Its tile took 106 minutes (detailed route and fill 53 at 14 threads, ECO stage 31 with every net routed again),
the top's views and flow 97, and the top's checks 91, against the projection's 120 to 183, 112 and 75. The
checks took longer than projected because flat timing's four sessions took 19 to 21 minutes each beside the
top's sign-off run and ``make handoff`` (78 minutes for the part), and the top's sign-off run (70 minutes) ended
before it. The make was stopped and started again once, five seconds after the tile's final stage, to read the
emptied ``signoff/pending`` (the run record Clean run R13, section The clean run); the machine also ran that
record's experiment and checks at low priority.

Measured: run R14
-----------------

Run R14 is not a whole ``make signoff`` from an empty build folder: the tile's flow (``make lane_tile-final``, 63
minutes) and the tile's views ran first in the same clone, and ``make signoff`` then started on that build (run
record Run R14: the ring node's write-lost change). ``runs/r14_stage_times.rst`` counts from the tile's start. The
tile took 63 minutes (detailed route and fill 29 at 14 threads, ECO stage 21),
the top's synthesis and flow 79 (16:40 to 17:59 UTC), and the top's checks 72 (the top's sign-off run 60 minutes,
the power report 29, flat timing 65). Tile, top and checks together took 3 hours 36 minutes, against R13's 4 hours
55 minutes. Beside it ran the function checks of CI at three threads (16:40 to 17:20), short probes, from 18:27 experiment E15 at low
priority (eight threads), and from 18:46 ``make handoff`` (two threads, 23 minutes).

Measured: runs R15 and R16
--------------------------

Neither is a whole ``make signoff`` from an empty build folder (run record Runs R15 and R16). R15 ran from the
tile's routing on a build whose tile synthesis, placement and clock tree ``make lane_tile-cts`` had made just
before in the same clone: the tile took 68 minutes from synthesis (22:06 to 23:16 UTC; detailed route and fill 37
at 14 threads, ECO stage 22), the top's views and flow 82 (23:18 to 00:40), and the checks 78 (the top's sign-off
run 68 minutes, the power report 36, flat timing 69), 3 hours 50 minutes in all (``runs/r15_stage_times.rst``).
R16 went on from the top's ECO stage at 02:03:56 and ended at 04:05:01: the ECO, Vt and final stages took 29
minutes, but every part ran again since the checkout's files had changed, and the top's sign-off run (61 minutes)
waited for the tile's (60 minutes). Beside R16 ran ``make handoff`` (two threads, 21 minutes).

