Run R14: the ring node's write-lost change
==========================================

Run R14 builds and judges the top around tile T11 after a change to the ring node's RTL (commit 9007347): a
``RING_FLAGS`` write comes back busy while the crossing's request for an earlier core access is up, and a ring
reset sets write lost instead of clearing it (interface specification, section Write lost; review case DR-19).
The tile's RTL, constraints and flow are those of release 1.0.

How the run was made
--------------------

The session started with no build folder, so both levels had to be built. The tile's flow does not read the ring
node, so it was started first, while the RTL change and its tests were written:

- 15:34:51 to 16:37:46 UTC: ``make lane_tile-final`` in ``/work/r14``, a fresh clone of main at commit 36adf87
  (release 1.0's design), with ``build`` a link to an empty folder under ``/var/cache``, at the committed thread
  counts; then ``make jablonec_thp-tile-views`` (to 16:39:12), whose inputs are the tile's databases.
- 16:40:02: the clone fast-forwarded to commit 9007347, and
  ``make signoff SIGNOFF_RELEASE=no SIGNOFF_ARGS=--record`` started. Its stamps found every tile stage and the
  tile's views up to date (their inputs hash the same), and it went on with the top from synthesis. It ended at
  19:11:38 UTC, 2 hours 32 minutes; ``runs/r14_stage_times.rst`` (``scripts/stage_times.py``, counted from the tile's
  start) gives every stage.

R14 is not a release: ``make signoff`` did not start from an empty build folder, and it ran at the ordinary bars.
The ring node change moved figures that ``runs/signoff.csv`` records beyond their 2% (the top's cell area from
2387.5 to 2289.1 um2, the workload's windows by 248 ns, since every bench run now reads and clears write lost after
power-up), so the record had to be written again, and ``signoff run`` refuses ``--record`` at the release bars. The
committed ``runs/signoff.csv`` holds R14's rows, against which the next release run compares.

The top's flow
--------------

The top's flow is R13's; only its netlist differs (the ring node's new terms). Its placement therefore differs
from R13's throughout. From the flow's logs:

- Global route: setup -171.6 ps on the estimate (``g_lane[2].u_tile/lane_enable``), hold +9.6 ps. R12's global
  route read -62.8 ps on the same kind of path. Lane 2's enable leaves its register through an inverter and five
  buffers that the placement stage stacks with the register (the cells that drive the tile pin alone,
  ``lane_registers.tcl``), about 64 ps more than a single buffer on the placement estimate.
- ECO stage, first reading on extracted parasitics: setup +43.4 ps, hold +6.8 ps (margin 10 ps); 40 hold buffers
  on 80 nets. The Vt stage swapped nothing. Final report: setup +44.2 ps, hold +9.3 ps, tile clock pins at SS 311.6
  to 317.9 ps (R13 309.5 to 312.8), the top's registers 19.2 ps after the tiles' registers.

So the global route's estimate of that path was 215 ps worse than the extraction's reading.

R14's checks
------------

Summary (``build/signoff/summary.txt``)::

    SIGNOFF PASS signoff lane_tile
    SIGNOFF PASS signoff jablonec_thp
    PASS own-checks-lane_tile
    FAIL own-checks-jablonec_thp (build/signoff/own-checks-jablonec_thp.log)
    PASS scan-shift-lane_tile
    PASS scan-shift-jablonec_thp
    PASS power-report
    PASS flat-timing

``runs/r14_signoff_excerpt.txt``, ``runs/r14_tile_signoff_excerpt.txt`` and ``runs/r14_flat_excerpt.txt`` hold the
reports in short.

- Top: ``SIGNOFF PASS jablonec_thp``, 34 checks (29 passed, 5 with nothing to judge), lock compared, record
  written. Setup +53.3 ps at SS (``lane_enable[15]`` into ``lane_active[15]``), hold +9.3 ps, register clock-pin
  slew 25.9 ps at TT, port registers within 18.4 ps of their mean at SS, IR drop 1.46% (VDD) and 1.41% (VSS), cell
  area 2289.1 um2, wire 245,731 um, 192.0 mW, coverage 100% and 100%, mutants 29 of 30 and 17 of 20.
- Tile: ``SIGNOFF PASS lane_tile``, 34 checks, setup +17.0 ps and hold +12.6 ps as T11's, IR drop 0.24% and 0.25%,
  10.2 mW (the workload's new windows; T11 read 9.99), mutants 30 of 30 and 20 of 20 with the tile-level bench and
  27 of 30 and 18 of 20 by the block's bench alone.
- Flat timing, both modes at both corners: setup +16.9 ps at SS, hold +5.8 ps at FF (``lane_enable``), clk
  insertion 582.2 ps at SS (limit 595) and 409.0 ps at FF, skew 80.1 and 47.9 ps; shift mode setup +699.0 ps.
  ``pcs_valid`` reads +74.0 ps of setup at SS and +18.3 ps of hold at FF, ``pcs_data`` +209.4 and +10.0,
  ``lane_enable`` +68.0 and +5.8.
- Power report: 375.0 mW at full load, 196.0 with eight lanes (52.3%), 17.8 at idle (4.8%), SRAMs apart 9.3 mW.
- Own checks of the top: SLVT 1.6% of the block's 574,574 cells, 98.1% of 48,396 flops gated, the floorplan and
  scan checks pass; the clock tree report passes insertion (575.9 ps at SS) and skew, and fails the port-register
  spread at SS (below). FF passes (29.0 ps).
- Scan shift through all chains of both netlists.

The top's mutant survivors are the four of R13 (``tb/README.rst``, section Mutants that survive), now numbered 14,
101, 105 and 109: the control draw holds a mutant of the new busy term at 103 (``flags_write_busy`` stuck at 0,
caught by the ``resets`` run at 8.06 ns), and the proved-equivalent mutant 103 of R13 is now 104.

The port-register spread
------------------------

The own clock tree report reads::

    pcs_data           3072   -25.1    +45.7     +45.7  lane 11 u_stage_1.g_group\[1\].g_head.u_register.q\[0\]$_DFF_P_
    FAIL port-register spread: 15728 registers of 16 tiles, mean 491.2 ps, farthest +45.7 ps at lane 11 ... (limit 45)

R13 read 42.9 ps. The register is one of the 356 behind the late delay buffer of T11's tree (244.4 ps from the tile's
clock pin), as in R13, and lane 11's clock pin is later than in R13. Read on the final parasitics of the top with
OpenSTA at SS, the east branches' inputs and the tile clock pins are::

    ew branch loads (eww, ewe, top feed)   294.1, 295.9, 294.0 ps   slew 61 to 65 ps
    ee branch loads (eew, eee)             290.7, 291.3 ps          slew 53 to 54 ps
    tile clock pins, lanes 8 and 9         335.4, 335.2 ps
    tile clock pins, lanes 10 and 11       338.2, 338.4 ps
    tile clock pins, lanes 12 to 15        331.6 to 331.9 ps

The extraction gives the ew span 4.2 fF of coupling capacitance (to ``net13644``, 3.2 fF, and ``net13650``, 0.9 fF)
and the ewe span 1.9 fF (to ``net13643``); every other span has under 0.1 fF. These three nets are repeater nets
of the long wires along the row (``wire13653`` to ``wire13661``). The detailed router ran them on M6 at y = 80.272
um, 0.192 um from the ew span's spine at 80.080 um, for about 124 um each. The drawn spines keep M6's own spacing
from other nets, not the trunk rule's double spacing, since the router applies a rule only to the nets that carry
it. R13's build was not kept, so its spans' coupling was not read; its tile clock pins spread 3.3 ps at SS by the
flow's reading, against R14's 6.3 ps.

The miss stands in ``signoff/pending`` as ``port_register_spread``. Experiments E15 and E16 below try a fix.

Experiment E15: M6 keep-outs beside the spines
----------------------------------------------

E15 changes the trunk script (``flow/jablonec_thp/backend/trunk_wires.tcl``) to put a routing obstruction on M6
along each side of every spine it draws, from one M6 spacing off the spine's edge to 0.32 um from its centre, so that the
detailed router keeps signal wires off the tracks beside the trunk. Between two spines that run side by side
(0.896 um apart) a few tracks stay free.

E15 ran the committed top flow with that script from R14's clock-tree database (a copy of R14's build, eight
threads at low priority beside R14's checks, 18:27 to 19:44 UTC): global route, detailed route, ECO stage, Vt stage
and final stage, as ``make jablonec_thp-final`` runs them. Against R14:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - E15
   * - Coupling on the trunk's spans (largest)
     - 4.2 fF (ew), 1.9 fF (ewe)
     - 0.1 fF
   * - Tile clock pins at SS (flow's final report)
     - 311.6 to 317.9 ps
     - 308.0 to 312.0 ps
   * - Port-register spread at SS, FF (own checks)
     - 45.7 ps (fails), 29.0 ps
     - 42.8 ps, 26.2 ps
   * - clk insertion at SS by the own report, skew
     - 575.9 ps, 79.9 ps
     - 569.7 ps, 77.5 ps
   * - Detailed route: violations, wire
     - 0, 245,655 um
     - 0, 245,672 um
   * - ECO stage: first reading, cells added
     - +43.4 ps, +6.8 ps, 40
     - +44.1 ps, +6.8 ps, 39
   * - Flow's final setup, hold
     - +44.2 ps, +9.3 ps
     - +44.4 ps, +9.4 ps

``make own-checks-jablonec_thp`` on E15 passed every item (with the tile's arrivals of R14, the same tile).

Sign-off's timing and routing groups on E15's final database (``signoff run signoff/jablonec_thp.toml --only
routing,lvs,timing -j 8``, 19:47 to 19:59 UTC) passed slack (42 items), clocks, electrical, corners, parasitics,
exceptions, constrained, sdc and lvs, and failed routing::

    FAIL  routing      4 of 5 items passed, 410 s
    rules/Metal_Spacing/M6 50 in .../routing/violations.txt: clk and obstruction: at 1097.676 78.248 um,
    clk and obstruction: at 1097.676 78.328 um, clock_top_feed_clock and obstruction: at 1180.284 80.936 um
    and 47 more

Sign-off's routing check reads the obstructions as metal and holds them to M6's spacing from the spines: one
marker on each side of each of the 25 spines. The obstruction must start further from the spine: from two M6
pitches off its centre no signal track fits between the spine and the obstruction either, so the keep-out is the
same for the router.

E15 is not signed off whole: sign-off's other checks, flat timing, the power report and the hand-off were not run
on it. Its script is not on main, because it fails sign-off's routing check.

Experiment E16: the obstructions two pitches off
------------------------------------------------

E16 is E15 with each obstruction starting two M6 pitches (0.128 um) from the spine's centre, so that no signal
track fits between the spine and the obstruction. It ran the same stages from R14's clock-tree database in the same
copy, alone on the machine but for its own checks (19:59 to 21:08 UTC).

- Sign-off's routing check on E16's routed and filled database (``5_3_fillcell.odb``, before the ECO stage, as
  ``final.odb`` of a layout folder; ``signoff run ... --only routing -j 8``): ``PASS routing 5 of 5 items
  passed``. The final database's routing was not checked.
- Coupling on the trunk's east spans in the final extraction: 0.11 fF at most. The ew span's capacitance to
  ground, though, reads 31.0 fF (R14: 23.6 fF beside its 4.2 fF of coupling); why was not read.
- Flow's final report: setup +42.2 ps, tile clock pins at SS 308.0 to 315.0 ps. Own checks: the spread reads
  45.2 ps at SS (fails by 0.2 ps) and 28.1 ps at FF; lanes 10 and 11 come 6.6 ps after lanes 12 to 15, as in R14.

So the keep-out that passes sign-off's routing check does not close the spread, and the script is not on main.
The extra ground capacitance of the ew span is the next thing to read.

Hand-off
--------

``make handoff`` on R14's build (two threads, 18:46 to 19:09 UTC, beside the end of the top's sign-off run and
flat timing) wrote all 16 views, and its check passed all 13 parts. The integration tables were written again from
this build (``python3 scripts/integration_tables.py --build BUILD --run "R14 (top) and T11 (tile)" --commit
9007347``).

The top's flow has no ECO script or patch that belongs to one layout: its ECO stage (``eco.tcl``) repairs whatever
the routed database still misses, so nothing is kept aside for R13's layout.

.. image:: jablonec_thp_routed_r14.png
   :width: 100%

The picture is R14's routed top, from its final stage.
