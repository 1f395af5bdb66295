Clean run R13
=============

Run R13 is ``make signoff`` from a clean clone of main under ``/work``, started at the beginning of a session, with
the trunk's smaller buffers of experiment E13 and their climbs drawn again to keep clear of the supply vias and of
each other. Experiment E14 is the same top flow run ahead of it on R12's placement in E13's build folder.

The drawn trunk's climbs
------------------------

E13's sign-off run failed routing and lvs on four places of the drawn trunk (the run record Top around tile T11,
section Experiment E13: smaller trunk buffers). Its violations file reads::

    Metal Spacing/M3: VDD and clock_trunk_eee_branch_clock at 2064.393 78.594 um
    Metal Spacing/M3: VDD and clock_trunk_root_clock at 1097.793 78.594 um
    Metal Spacing/M3: VDD and clock_trunk_ww_branch_clock at 266.193 78.594 um
    Short/M4: clock_trunk_w_branch_clock and clock_trunk_wew_branch_clock at 666.252 78.636 um
    Lef58EolKeepOut/M4: clock_trunk_w_branch_clock and clock_trunk_wew_branch_clock at 666.193 78.624 um (three)

The shapes around them were read from E13's databases with OpenROAD (the instances, the supply wires and vias,
and the trunk's pieces in a window of 0.7 um):

- The three M3 markers lie at the output pins of the root and of two branch buffers (BUFx16f, flipped about x, so
  that VDD's rail runs along the cell's bottom edge at y = 78.57 um). The output pin's access point, 0.35 um into
  the cell, stands under a VDD strap on M5 (for the root, x = 1097.712 to 1097.832 um). The grid joins each M5
  strap to every rail of its net by a stack of VIA23, VIA34 and VIA45 under the strap, whose pads reach
  y = 78.584 um on M2 and M3 there. The climb's VIA23 at the access point (y = 78.615 um) and its M3 stood beside
  that pad, closer than M3's spacing. With BUFx24 (R12) the output pins' access points fell elsewhere.
- The short is between two abutting trunk buffers: ``clock_trunk_wew_branch`` (BUFx16f, x = 665.064 to 666.252 um)
  and ``clock_trunk_we_repeater_1`` (BUFx12f, from x = 666.252 um). The branch's output climbs toward its right and
  the repeater's input toward its left, each from an access point 0.054 um from the other, and the script put both
  climbs on the M4 track nearest to their access points, so that the two M4 pieces overlapped. The script had no
  test of one climb against another; with R12's cells no two trunk buffers abutted.

The trunk script (``flow/jablonec_thp/backend/trunk_wires.tcl``) now chooses every buffer pin's climb against what
it would meet:

- It collects the pads of the supply vias (VIA23 to VIA45) within 12 um of the trunk's row, and keeps a climb's
  M3 and M4 pieces 0.04 um from them and its M2 piece 0.018 um (M2's spacing). Where the access point's own M3
  track is not clear, the M2 landing runs on toward the climb's side to the first clear M3 track.
- It keeps every M3 and M4 piece 0.1 um along its layer and one track across it from another net's pieces, and
  every M2 landing 0.05 um, and takes the nearest clear M4 track (up to four tracks away) and the first clear M5
  column beyond it.
- It stops the flow with FLW-0943 when no clear climb exists within 16 M3 tracks.

Drawn on E13's placement (the script sourced on E13's global-route database with OpenROAD, two threads, before
the flow ran it), four climbs move off their access point on M2: the root's and the ``ww`` and ``eee`` branches'
outputs by 0.108 um (E13's three M3 markers) and the ``w`` branch's output by 0.216 um, whose access point stands
0.028 um in x from a VDD via stack's pad (x = 536.122 um): within the script's 0.04 um, though E13's sign-off run
did not flag it. The branch ``wew``'s output climbs to an M4 track two tracks above the repeater's input climb, whose own
track it would have met. No other climb changes.

Experiment E14: the climbs on R12's placement
---------------------------------------------

E14 ran the committed top flow from its clock-tree stage in E13's build folder (R12's placement around T11's
database), at the flow's eight threads and low priority beside the clean run's tile, from 22:56 to 00:11 UTC. The
trunk script drew the climbs as in the test above. Its figures, from the flow's logs:

- ECO stage: setup +37.2 ps and hold +4.5 ps before it (10 ps hold margin), 42 cells added on 84 nets; the final
  stage reads setup +44.5 ps at SS and hold +8.0 ps at FF (E13: +44.4 and +8.0).
- Tile clock pins at SS 309.5 to 312.8 ps (west 310.0 to 311.1, east 309.5 to 312.8), at FF 232.5 to 235.5 ps
  (E13: 309.4 to 312.7 at SS); the top's registers 9.0 ps after the tiles' registers at SS and 8.1 ps at FF.
- ``signoff run signoff/jablonec_thp.toml --only routing,lvs`` on its final database (four threads, 00:13 to
  00:22 UTC)::

      PASS  routing      5 of 5 items passed, 334 s
      PASS  lvs          7 of 7 items passed, 508 s

  E13's run of the same checks failed both (routing 3 of 7, lvs 6 of 7). The detailed router's own count ended
  at 0 in both E13 and E14: it does not report the fixed trunk's shapes, so only sign-off's routing check shows
  them.

E14 was not signed off whole, and its flat timing was not run: the clean run below builds the same flow from a
clean checkout.

The clean run
-------------

``make signoff`` was started at 22:39:19 UTC in ``/work/clean_v1``, a fresh clone of main at commit 653c03f under
``/work`` (so that sign-off compares the lock), with ``build`` a link to an empty folder under ``/var/cache``. Its
tile stages read none of the files that the trunk change touched (their stamps hash the tile's flow files, RTL
and constraints alone). When the tile's final stage ended (00:25:26), a script stopped ``make`` within five
seconds, fast-forwarded the clone to commit 72c7a49 (the trunk change above, with ``signoff/pending`` emptied)
and started ``make signoff`` again at 00:25:31. That second start found every tile stage up to date and went on
with the top's views; it was needed because ``make`` reads ``signoff/pending`` once, when it starts, to choose the
release bars. The parts of the first start that had begun in those five seconds (the tile's sign-off run and own
checks, the top's views) ran again from their start. No other process ran in that checkout.

The run ended at 03:33:53 UTC: 4 hours 55 minutes from the first start. ``runs/r13_stage_times.rst``
(``scripts/stage_times.py``) gives the stages; in short:

- tile, synthesis to GDS: 22:39 to 00:25, 106 minutes (detailed route and fill 53, ECO stage 31);
- the top's views and flow: 00:25 to 02:02, 97 minutes; beside it the tile's sign-off run (56 minutes), own checks
  and scan shift;
- the top's checks: 02:02 to 03:33, 91 minutes; the top's sign-off run 70 minutes, the power report 39, own
  checks 6, scan shift 7, flat timing 78 (its four sessions 19 to 21 minutes each on three threads).

The machine also ran, at low priority, experiment E14 and its flat timing (22:56 to 01:10), the routing and lvs
check above, a release run of E14 that was stopped after 35 minutes when the clean top's database was known to be
E14's, and from 02:46 ``make handoff`` on the clean build.

The tile's databases are T11's byte for byte (``final.odb``, ``5_2_route.odb``, ``5_4_eco.odb``); its GDS differs
only in the file's date. The top's databases are E14's byte for byte (``3_place.odb`` to ``final.odb``), so R13 is
E14 built from a clean checkout.

Summary (``build/signoff/summary.txt``)::

    SIGNOFF PASS signoff lane_tile at the release bars
    SIGNOFF PASS signoff jablonec_thp at the release bars
    PASS own-checks-lane_tile
    PASS own-checks-jablonec_thp
    PASS scan-shift-lane_tile
    PASS scan-shift-jablonec_thp
    PASS power-report
    PASS flat-timing

R13's checks
------------

``runs/r13_signoff_excerpt.txt`` and ``runs/r13_tile_signoff_excerpt.txt`` (``scripts/signoff_excerpt.py``) hold
both levels' sign-off reports in short, and ``runs/r13_flat_excerpt.txt`` flat timing's session lines.

- Top: ``SIGNOFF PASS jablonec_thp`` at the release bars, 30 checks, lock compared, record compared with R12's
  rows of ``runs/signoff.csv`` (25 of 25 within their tolerance, so the rows stay). Setup +68.8 ps at SS
  (``lane_enable[0]`` into ``lane_active[0]``), hold +8.0 ps at FF, register clock-pin slew 25.4 ps at TT, port
  registers within 16.6 ps of their mean at SS, IR drop 1.46% (VDD) and 1.41% (VSS), cell area 2422.4 um2, wire
  247,300 um, 188.9 mW, coverage 100% and 100%, mutants 29 of 30 and 17 of 20 (survivors 14, 101, 104, 108),
  drc on 396 of 1980 windows.
- Tile: ``SIGNOFF PASS lane_tile`` at the release bars, 28 checks, lock and record compared; setup +17.0 ps,
  hold +12.6 ps, 9.99 mW, IR drop 0.24% and 0.25%; at the release bars the tile-level bench does not count, and
  mutants read 27 of 30 and 18 of 20 by the block's bench alone (survivors 8, 9, 20, 90, 105).
- Flat timing, both modes at both corners: setup +16.9 ps at SS, hold +8.0 ps at FF (``lane_active[4]`` into
  ``lane_mask[15]``), clk insertion 576.6 ps at SS (limit 595) and 406.7 ps at FF, skew 76.8 and 47.9 ps; shift
  mode setup +693.1 ps. ``pcs_valid`` reads +61.8 ps of setup at SS and +22.2 ps of hold at FF, ``pcs_data``
  +192.0 and +19.4, ``lane_enable`` +75.5 and +12.0.
- Own checks: port registers of all tiles within 42.9 ps of their mean at SS (limit 45); the project's clock tree
  report reads 570.5 ps of insertion at SS; SLVT 1.6% of the block's 576,428 cells; 98.1% of 48,396 flops
  gated.
- Power report: 375.7 mW at full load, 196.9 with eight lanes (52.4%), 18.5 at idle (4.9%), SRAMs apart 9.3 mW.
- Scan shift through all chains of both netlists.

This closes the insertion miss of R12 (600.7 ps): the trunk's smaller buffers take 22 to 24 ps off every tile
clock pin (309.5 to 312.8 ps at SS against 331.9 to 335.6), and the tile's tree is unchanged.

Hand-off
--------

``make handoff`` on R13's build (two threads, 02:46 to 03:13 UTC) wrote all 16 views and its check passed all
13 parts (``build/handoff/check/summary.txt``). The integration tables were written again from this build
(``python3 scripts/integration_tables.py --build BUILD --run "R13 (top) and T11 (tile)" --commit 72c7a49``); the
script needed three changes to read it: verdict lines that end "at the release bars", an empty pending list, and
a port-register spread with a plus sign, each of which it had refused as an unparsed line.

.. image:: jablonec_thp_routed_r13.png
   :width: 100%

The picture is R13's routed top, from its final stage.
