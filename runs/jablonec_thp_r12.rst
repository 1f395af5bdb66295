Top around tile T11 (run R12) and smaller trunk buffers (experiment E13)
=========================================================================

Run R12 is the first top built around tile T11, the tile whose ``pcs_valid`` no longer reaches the target select
(the run record Lane tile with pcs_valid out of the target select), with the clock-tree stage of experiment E11 and
the trunk drawn by script (experiment E12). Both levels read ``SIGNOFF PASS``, and every own script passes but flat
timing, which misses clock insertion at SS by 5.7 ps. Experiment E13 takes that out of the trunk with smaller
buffers, and passes flat timing, but its drawn trunk shorts at one repeater with the smaller cells, so it is not
adopted.

Why R12 and not a clean run
---------------------------

This session began with ``make signoff`` from a clean clone of commit a1049ff under ``/work`` (16:34:57 UTC). It was
stopped at 16:52, in the tile's clock-tree stage, once two things were read:

- The top's rows of ``runs/signoff.csv`` at a1049ff were R11's. Experiment E12, which brought the drawn trunk that
  a1049ff builds, read the top's cell area at 2512.4 um2 against R11's 2637.9 um2 (4.8% less, counted by an
  OpenROAD script on both final databases the way sign-off counts it), while sign-off's record check allows 2%. The
  top's sign-off run in that clean run would have failed ``record``. R12 came out at 2387.5 um2, 9.5% under R11.
- T11's own build took 95 minutes in detailed route and 19 plus 48 minutes in its ECO stage (the failed
  incremental route, then every net) at 14 threads on a machine shared with other jobs. With those times the run
  would have ended at about six and a half hours, after the session's landing time.

Its tile synthesis, floorplan, placement and flow gate took 17 minutes on the otherwise idle machine (T11's own
build: 25 minutes beside other jobs).

R12 was therefore built in T11's own build folder (a checkout of a1049ff's files), with
``make signoff SIGNOFF_ARGS=--record`` from 16:53 UTC, so that both levels' sign-off runs write their figures. The
tile's clock-tree and routing stamps were written again by hand first: their inputs differ from T11's build only
in the comments of commit e0ea9fd (``git show e0ea9fd`` changes no line that is not a comment), so the tile was
not built again. The lock was not compared in that checkout (``N/A``); CI compares it.

R12's flow
----------

The top's flow ran at its eight threads beside the tile's sign-off run (four threads, 16:53 to 17:59), the tile's
own checks and scan shift (two threads, 16:53 to 17:01), and a release run of the tile (four threads, below).

.. list-table::
   :header-rows: 1

   * - Stage
     - To (UTC)
     - Minutes
   * - The tile's views (three corners, each in its own session)
     - 16:55
     - 2.0
   * - Synthesis
     - 16:56
     - 1.2
   * - Floorplan and placement
     - 17:15
     - 19.0
   * - Flow gate (the two modes one after the other, as at a1049ff)
     - 17:25
     - 9.8
   * - Clock trunk and tree
     - 17:30
     - 5.4
   * - Global route, with the trunk drawn
     - 17:49
     - 18.9
   * - Detailed route and fill
     - 18:14
     - 25.1
   * - ECO stage
     - 18:38
     - 23.6
   * - Vt stage
     - 18:40
     - 2.5
   * - Final stage
     - 18:49
     - 9.2

The top's flow took 117 minutes (R11: 134 with the four lost ones). Before its ECO the top read setup +34.3 ps and
hold +4.3 ps against the ECO's 10 ps hold margin: 47 endpoints, mended with 29 hold buffers (R11: 1,154 endpoints,
1,242 buffers). The flow's final report reads setup +42.3 ps and hold +8.3 ps, the tile clock pins at 331.9 to
335.6 ps at SS (west, lanes 0 to 7, 333.4 to 334.1 ps; east 331.9 to 335.6 ps; mean 333.7) and 253.0 to
256.4 ps at FF, and the top's registers 18.1 ps (SS) and 13.0 ps (FF)
after the tiles' registers' mean. The tap balance aims at 11 and 10 ps; E12 read 12.5 and 7.0 ps with T9, whose
registers sat later in its tree.

.. image:: jablonec_thp_routed_r12.png
   :width: 100%

R12's checks
------------

.. list-table::
   :header-rows: 1

   * - Part
     - From (UTC)
     - Minutes
     - Verdict
   * - Tile sign-off run (4 threads)
     - 16:53
     - 67
     - ``SIGNOFF PASS lane_tile``, 26 checks; its figures written again, and ``runs/signoff.csv``'s tile rows are
       unchanged by them
   * - Tile own checks, then its scan shift (2 threads)
     - 16:53
     - 4 and 4
     - PASS, PASS
   * - Top sign-off run (9 threads)
     - 18:49
     - 71
     - ``SIGNOFF PASS jablonec_thp``, 28 checks: setup +64.8 ps (R11 +35.7), hold +8.3 ps (R11 +3.2), 188.9 mW
       (its workload's average, each tile at its own run's figure), cell area 2387.5 um2, wire 247,362 um
   * - Top own checks, then its scan shift (2 threads)
     - 18:49
     - 4 and 7
     - PASS, PASS
   * - Power report (3 threads)
     - 18:51
     - 41
     - PASS: full load 375.6 mW, eight lanes 196.8 mW (52.4%), idle 18.4 mW (4.9%), standard cells at TT
   * - Flat timing (3 threads)
     - 19:00
     - 52
     - FAIL: clk insertion 600.7 ps at SS in both modes (limit 595); setup +16.9 ps at SS, hold +6.6 ps at FF,
       skew 77.3 ps

Flat timing of R12 was run again on the same views for the functional mode at both corners (20:09 to 20:25 UTC,
in a scratch build), with the input-bus report that ``scripts/flat_timing.tcl`` now writes (``input_slack.rpt``).
``pcs_valid`` reads setup +69.8 ps at SS and hold +21.2 ps at FF, against ``pcs_data``'s +194.7 ps and +16.6 ps,
so its window is now as wide as ``pcs_data``'s on the hold side, where R11 read +2.0 ps and E12 +2.7 ps with T9.
The narrowest hold at FF is now ``lane_enable`` (+6.6 ps, into the top's ``lane_active`` registers), the narrowest
setup at SS inside the tiles (+16.9 ps). The ring's inputs read +10.8 ps of hold or more at FF.

The checks took 72 minutes from the top's final stage to the top's sign-off verdict (20:01 UTC), beside experiment
E13's flow for their last 34 minutes. ``runs/r12_signoff_excerpt.txt`` and ``runs/r12_flat_excerpt.txt`` hold the
excerpts (written by ``scripts/signoff_excerpt.py`` and copied from the sessions' summaries).

A release run of the tile (``signoff run signoff/lane_tile.toml --release``, four threads, 17:15 to about 18:35,
into a folder of its own) read ``SIGNOFF PASS lane_tile`` with 27 checks, its record compared: the tile's own
bench alone covers 100% of lines and branches and catches 27 of 30 and 18 of 20 mutants (90%, bars 85% and 70%),
which is what binds at a release.

The clock insertion miss
------------------------

Flat timing reads clk's latest register at 600.7 ps at SS, in a tile, and the project's clock tree report (own
checks, which pass at their 595 ps limit) 594.6 ps at ``g_lane[11].u_tile/u_stage_1.g_group[1].g_head`` with
lane 11's clock pin at 350.2 ps late and 244.4 ps of the tile's own tree. Two parts add up to it:

- The tile's tree. T11's latest register sits at 244.4 ps at SS against T9's 219.1 ps. In T11, 356 registers
  (head and plain registers of groups 0 to 3 in stages 1 to 5) read 235 to 245 ps, about 30 ps after the rest of
  the tree, which ends near 215 ps. They are exactly the registers behind ``delaybuf_4_clk``, one of the four delay
  buffers that the tree builder put under the second level of the tile's tree. Read from the tile's own clock tree
  report at SS, the registers behind ``delaybuf_2`` to ``delaybuf_5`` (153, 101, 356 and 101 of them, behind 6, 4,
  14 and 4 clock gates) sit at 202 to 209, 197 to 201, 236 to 244 and 194 to 200 ps. The tile's plan gives its tree
  250 ps, so the tile is within its share.
- The trunk. Sign-off's measure reads the tiles' clock pins at 331.9 to 335.6 ps at SS. The plan gives the trunk
  300 ps. ``scripts/trunk_path.tcl`` on the routed top reads seven buffers on the way to lane 0 and to lane 11
  (root, two repeaters, the half's branch, a repeater, the quarter's branch and the pair's branch), 221 ps of
  buffer delay and 127 ps of wire, and input slews of 57 to 85 ps at the repeaters and branches at the end of
  each 130 to 190 um span.

The tile is T11, the tile of record, which passes at its level and at the release bars. A tile whose tree drops
that delay buffer would be a new tile, and the top around it a new top. The trunk is the part over its plan, and
a change there keeps T11. E13 therefore changes the trunk.

Experiment E13: smaller trunk buffers
-------------------------------------

With the same routed wires and parasitics (R12's final database and its SPEF, one slow-corner OpenSTA session), the
trunk's buffers were swapped in place and the sixteen clock pins timed again (late arrival at SS, with the derate,
lanes 0, 7, 8, 11 and 15):

.. list-table::
   :header-rows: 1

   * - Trunk buffers
     - Lane clock pins (ps)
     - Slew at the pins (ps)
   * - R12: BUFx24 root and branches, BUFx16f repeaters
     - 355.3, 355.4, 356.7, 357.1, 353.2
     - 41.9 to 43.9
   * - BUFx24 repeaters
     - 371.4 to 373.2 (16 ps later)
     -
   * - BUFx10 repeaters
     - 363.8 to 367.7 (10 ps later)
     -
   * - BUFx12f repeaters
     - 345.4 to 349.4 (8 ps earlier)
     - 41.9 to 43.9
   * - BUFx16f branches
     - 340.4 to 344.2 (13 ps earlier)
     -
   * - BUFx12f branches
     - 336.4 to 340.1 (17 ps earlier)
     - 46.7 to 48.8
   * - BUFx12f repeaters and BUFx16f branches
     - 332.5 to 336.3 (21 ps earlier)
     - 43.3 to 45.4

Every span is resistive, so the input capacitance of the buffer at its far end costs more than that buffer's
drive gains: a BUFx24 loads its span with 2.3 fF. Of the ``f`` cells, BUFx12f and BUFx16f drive the next span
about as well with less input capacitance; BUFx10 is too weak. E13 builds the trunk with BUFx16f at the root and
the branches and BUFx12f as repeaters (``flow/jablonec_thp/backend/clock_trunk.tcl``), from R12's placement, with
the committed flow otherwise (the build of R12 copied up to its flow gate, and the flow run from the clock tree at
its eight threads).

E13's build ran from 19:27 UTC, beside R12's checks and a CI run: clock tree 4 minutes, global route 17, detailed
route 26, ECO 23 (51 hold endpoints before it, 32 hold buffers), Vt 2, final 9, 81 minutes in all.

.. list-table::
   :header-rows: 1

   * - At SS unless marked
     - R12
     - E13
   * - Tile clock pins, west (lanes 0 to 7), sign-off's measure
     - 333.4 to 334.1 ps
     - 309.9 to 310.9 ps
   * - Tile clock pins, east (lanes 8 to 15)
     - 331.9 to 335.6 ps
     - 309.4 to 312.7 ps
   * - Tile clock pins at FF
     - 253.0 to 256.4 ps
     - 232.4 to 235.5 ps
   * - Top's registers after the tiles' registers' mean, SS and FF (aim 11 and 10)
     - 18.1 and 13.0 ps
     - 9.1 and 8.2 ps
   * - Flow's final timing: setup, hold
     - +42.3, +8.3 ps
     - +44.4, +8.0 ps
   * - Project's clock tree report: insertion, trunk share
     - 594.6 ps, 350.2 ps
     - 570.4 ps, 326.0 ps
   * - Port registers of all tiles about their mean, SS (limit 45)
     - +42.8 ps
     - +43.0 ps
   * - Flat, functional mode at SS: clk insertion (limit 595), skew, setup
     - 600.7 ps (a miss), 77.3 ps, +16.9 ps
     - 576.5 ps, 76.9 ps, +16.9 ps
   * - Flat, functional mode at FF: clk insertion, skew, hold
     - 434.4 ps, 53.6 ps, +6.6 ps
     - 406.7 ps, 47.9 ps, +8.0 ps
   * - Flat ``pcs_valid``: setup at SS, hold at FF
     - +69.8, +21.2 ps
     - +61.5, +23.8 ps
   * - Flat ``pcs_data``: setup at SS, hold at FF
     - +194.7, +16.6 ps
     - +191.8, +21.0 ps
   * - Flat ``lane_enable``: hold at FF
     - +6.6 ps
     - +13.6 ps

E13's sign-off run (``signoff run signoff/jablonec_thp.toml --record``, 9 threads, 20:49 to 22:06 UTC, beside the
flat sessions, the scan shift, the power report and ``make handoff``) reads ``SIGNOFF FAIL``: 26 checks pass, and
routing and lvs fail on the drawn trunk. lvs finds one short, ``clock_trunk_w_branch_clock`` to
``clock_trunk_wew_branch_clock`` on M4 at (666.25, 78.64) um, which is where ``clock_trunk_we_repeater_1`` stands
(666.25 um); routing finds that short, three M4 end-of-line keep-out markers between the same two nets there, and
three M3 spacing markers between VDD and the trunk at the root (1097.79 um), ``clock_trunk_ww_branch`` (266.19 um)
and ``clock_trunk_eee_branch`` (2064.39 um). The drawn trunk's columns and landings were fitted to BUFx24 and
BUFx16f, whose pins lie elsewhere in the cell: with the smaller cells, a span's M5 column and its M4 landing meet
the neighbouring buffer's pin at the repeater, and the landings at three branch buffers come within M3 spacing of
the rail. This reading comes from the markers' places; the layout there was not looked at before landing, and the
flow's detailed route did not stop on them (``flow/jablonec_thp/backend/trunk_wires.tcl`` draws fixed wires, which
the router keeps). E13 is therefore not adopted: the committed flow keeps R12's trunk cells, and
flat insertion stays a miss of R12. The fix is to draw the landings for the cells' own pin shapes and check the
trunk's shapes against the rails and each other, then build E13 again.

The trunk's buffers are smaller, so the tile clock pins come 23 ps earlier at SS and 21 ps at FF, and flat
insertion passes with 18.5 ps to spare. The top's registers stay on their own tap behind its delay buffers, which
the clock-tree stage sets against the estimated tile clock pins, so they followed the trunk and now sit 9.1 ps
after the tiles' registers, near the aim, where R12 left them 18.1 ps after. The SLVT share of the top's cells is
1.4% (27,228 cells), the block's 1.6%, and the gated flops 98.1%. The top's own checks and scan shift pass on E13,
and flat timing passes in both modes at both corners (shift mode: setup +693.1 ps at SS, hold +8.0 ps at FF).
``make handoff`` ran on E13's build as well (21:37 to 22:11 UTC on two threads, beside the power report and the
sign-off run): it wrote every view and its check passed all 13 parts, the first run of the hand-off on a build
other than R11's. Since E13 is not adopted, those views are not released. E13's flat sessions were the first with the worst paths from the block's inputs appended
to the path reports, which the integration notes' tables need (three ``clk`` port paths in the slow setup
report).

.. image:: jablonec_thp_routed_e13.png
   :width: 100%
