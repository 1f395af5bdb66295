Run records
===========

Each row is one run of the flow that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, and hold at the fast corner. Runs before the clock tree use ideal clocks, so their hold figures are not yet meaningful. Overflow and DRC count are empty until the first global and detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
     - Record
   * - T1
     - ``lane_tile``, 4 taps, first RTL
     - floorplan (stopped)
     -
     -
     -
     -
     -
     - 50,834
     -
     - Lane tile, first synthesis and placement
   * - T2
     - ``lane_tile``, 4 taps
     - detailed placement
     - -27.4
     - -59.7
     - -28.7
     -
     -
     - 46,968
     - 140.4 x 70.2
     - Lane tile, first synthesis and placement
   * - T3
     - ``lane_tile``, 4 taps, per-group ``t`` copies
     - detailed placement
     - +8.5
     - 0
     - -20.3
     -
     -
     - 35,514
     - 129.1 x 64.5
     - Lane tile, first synthesis and placement
   * - T4
     - ``lane_tile``, 3 taps
     - detailed placement
     - +42.3
     - 0
     - -20.3
     -
     -
     - 30,729
     - 120.4 x 60.2
     - Lane tile at three FFE taps
   * - P1
     - ``jablonec_thp`` around T4's tile abstract
     - detailed placement
     - -243.6
     - -644.9
     - -14.5
     -
     -
     - 4,660 logic, 12,411 port buffers
     - die 2196.1 x 84.0
     - Top placed around the tiles
   * - T5
     - ``lane_tile``, 3 taps, chain and ``lane_id`` budgets moved
     - GDS
     - -9.3
     - -15.7
     - +9.8
     - 0
     - 0
     - 30,729 (34,883 placed)
     - 120.4 x 60.2
     - Lane tile routed to GDS
   * - T6
     - T5 with the first ECO stage
     - GDS, sign-off failed routing, drc and lvs
     - -9.8
     - -26.7
     - +12.2
     - 0
     - 12,127 by sign-off's routing check (patches lost)
     - 30,729 (35,118 placed)
     - 120.4 x 60.2
     - Lane tile routed to GDS
   * - T7
     - T5 with the corrected ECO stage
     - GDS, sign-off open on setup only
     - -5.1
     - -15.3
     - +12.5
     - 0
     - 0
     - 30,729 (35,127 placed)
     - 120.4 x 60.2
     - Lane tile routed to GDS
   * - T8
     - T7 with the Vt stage (clock tree and four data cells swapped)
     - GDS, ``SIGNOFF PASS``
     - +14.8
     - 0
     - +11.5
     - 0
     - 0
     - 30,729 (35,127 placed)
     - 120.4 x 60.2
     - Lane tile routed to GDS
   * - T9
     - T8's flow with the tile's clock tree reworked: gate root buffers out (E1) and the port's root buffer out (E2)
     - GDS, ``SIGNOFF PASS``
     - +20.1
     - 0
     - +11.5
     - 0
     - 0
     - 30,729 (34,829 placed)
     - 120.4 x 60.2
     - Lane tile routed to GDS
   * - T10
     - T9's routed tile from the ECO stage on, which now routes only the nets that its repair touched and reads the parasitics before the constraints; four threads
     - GDS; sign-off's timing group, routing, drc and lvs pass (other checks not run)
     - +22.8
     - 0
     - +11.9
     - 0
     - 0
     - 30,729 (34,732 placed)
     - 120.4 x 60.2
     - Tile ECO stage, incremental routing
   * - T11
     - RTL of commit e812e08 (``pcs_valid`` out of the target select), core fixed at RTL freeze's size, back end on 14 threads; the ECO's incremental route failed (DRT-1231) and the stage routed every net
     - GDS, ``SIGNOFF PASS``
     - +17.0
     - 0
     - +12.6
     - 0
     - 0
     - 30,232
     - 120.4 x 60.2
     - Lane tile with pcs_valid out of the target select
   * - R1
     - ``jablonec_thp`` around T5's views, first trunk
     - GDS
     - -266.8
     - -465
     - -1.6 (shift)
     - 0
     - 0
     - 31,005 placed besides the macros
     - die 2196.1 x 84.0
     - Top routed to GDS, first pass
   * - R2
     - ``jablonec_thp`` around T5's views, balanced trees, resistance-aware routing
     - GDS
     - -155.6
     - -320
     - -3.3 (shift)
     - 0
     - 0
     - 18,919 placed besides the macros
     - die 2196.1 x 84.0
     - Top routed to GDS, first pass
   * - R3
     - ``jablonec_thp`` around T8's views, lane registers moved (reach 750 um), grid past the macros' first rows
     - GDS, sign-off open on setup and slew
     - -22.3
     -
     -
     - 0
     - 0
     - 19,890 placed besides the macros
     - die 2196.1 x 84.0
     - Top routed to GDS, first pass
   * - R4
     - R3 with a reach of 900 um and 20% slew and load margins
     - GDS, ``SIGNOFF PASS``
     - +28.0
     - 0
     - +6.5
     - 0
     - 0
     - 4,274 synthesized
     - die 2196.1 x 84.0
     - Top routed to GDS, first pass
   * - R5
     - R4's flow rebuilt by ``make signoff`` from a clean checkout, around the rebuilt T8
     - GDS, ``SIGNOFF PASS``
     - +25.3
     - 0
     - +7.6
     - 0
     - 0
     - 4,274 synthesized
     - die 2196.1 x 84.0
     - Top routed to GDS, first pass
   * - R6
     - trunk branch points moved toward their drivers, register feed on a BUFx4, around T9; eight threads
     - GDS, ``SIGNOFF FAIL`` (hold -0.4 ps in shift mode; record)
     - +17.7 (flow), +20.2 (partial sign-off)
     - 0
     - +0.2 (flow); -0.4 shift mode, one endpoint (partial sign-off)
     - 0
     - 0
     - 21,009 placed
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R6
   * - R7
     - top registers held at the tiles' mean arrival, register feed on a BUFx12, trunk moves w 18, e 35, ew 2, scripted ECO stage, around T9
     - GDS, ``SIGNOFF PASS``
     - +13.3 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 24,580 placed
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R7
   * - R8
     - R7 with an allowance for the tile's views at the tiles' clock pins in the flow (setup 60, hold 25 ps) and the scan inputs' late arrival (E5), from the clock tree
     - GDS, ``SIGNOFF PASS``; flat timing passes setup and hold, misses clock insertion (597.6 ps)
     - +30.3 (sign-off); -4.5 (flow, with the allowance)
     - 0
     - +10.1 (sign-off); -0.3 (flow, with the allowance)
     - 0
     - 0
     - 30,131 final
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R8
   * - R9
     - experiment E7: R8 with the trunk's M6 spacing at four times the minimum and the top's feed on the innermost east pair, from the clock tree
     - GDS, ``SIGNOFF PASS``; flat timing passes in both modes (insertion 582.6 ps, skew 93.6 ps)
     - +39.5 (sign-off); +3.7 (flow, with the allowance)
     - 0
     - +8.1 (sign-off); -8.1 (flow, with the allowance)
     - 0
     - 0
     - 30,006 final
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R9
   * - R10
     - experiment E8: R9 with the tap balance's bias at slow 11, fast 10 ps, from detailed routing (its tree and global route from the previous session)
     - GDS, ``SIGNOFF FAIL`` (clock-pin slew 64.1 ps at TT on ``lane_active[0]``, limit 60); flat timing passes in both modes (insertion 573.6 ps, skew 69.1 ps)
     - +35.2 (sign-off); -0.6 (flow, with the allowance)
     - 0
     - +10.2 (sign-off); +2.0 (flow, with the allowance)
     - 0
     - 0
     - 27,275 final
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R10
   * - E9
     - R10's flow with the placement order fix and a clock buffer of their own for the far lane enable registers, ahead of the lift; from placement
     - global route (stopped in detailed routing)
     - -97.2 (global route, lane 14's enable)
     -
     - -1.4 (global route)
     -
     -
     -
     - die 2196.1 x 84.0
     - Top routed to GDS, section Own clock buffers for the far lane enable registers
   * - E10
     - as E9 with the buffers after the tap balance
     - clock tree (stopped)
     - -16.1 (after repair)
     -
     - -7.8 (after repair)
     -
     -
     -
     - die 2196.1 x 84.0
     - Top routed to GDS, section Own clock buffers for the far lane enable registers
   * - R11
     - ``make signoff`` from a clean clone of commit 1f8a51a (the committed flow: R10's with the placement order fix), both levels from RTL; the tile came out as T9
     - GDS, ``SIGNOFF PASS`` (30 checks); flat timing misses setup at SS by 0.5 ps (``pcs_valid[10]``, ``[11]``), insertion 591.4 ps, skew 91.8 ps; top of record
     - +35.7 (sign-off); +16.2 (flow, with the allowance); -0.5 (flat)
     - 0
     - +3.2 (sign-off); -17.5 (flow, with the allowance); +2.0 (flat)
     - 0
     - 0
     - 30,155 final
     - die 2196.1 x 84.0
     - Top routed to GDS, section Run R11
   * - E11
     - R11's placement and flow with a sibling of the leaf buffer for each register over 60 um from its leaf buffer, from the clock tree
     - GDS; sign-off's timing group alone passes (clock-pin slew 28.7 ps at TT); not adopted
     - +36.9 (sign-off timing group); +6.1 (flow, with the allowance)
     -
     - +3.5 (sign-off timing group); -16.3 (flow, with the allowance)
     - 0
     - 0
     -
     - die 2196.1 x 84.0
     - Top routed to GDS, section Experiment E11
   * - E12
     - R11's placement with E11's clock-tree stage, the trunk's wires drawn by script and the branch moves refitted, from the clock tree
     - GDS; sign-off's timing and clock groups pass (clock-pin slew 28.5 ps at TT); tile clock pins at SS west 335.5 to 338.6 ps, east 330.3 to 334.5 ps (R11: 345.6 to 349.2 and 320.5 to 331.4)
     - +33.1 (sign-off timing group); +2.6 (flow, with the allowance)
     - 0
     - +9.8 (sign-off timing group); -0.5 (flow, with the allowance)
     - 0
     - 0
     - 28,450 final
     - die 2196.1 x 84.0
     - Top routed to GDS, section Experiment E12
   * - R12
     - the committed flow of commit a1049ff (E11's clock-tree stage, the drawn trunk) around tile T11's build, ``make signoff SIGNOFF_ARGS=--record`` from the tile's views on
     - GDS, ``SIGNOFF PASS`` (28 checks); tile clock pins at SS west 333.4 to 334.1 ps, east 331.9 to 335.6 ps; flat timing misses clk insertion at SS, 600.7 ps against 595 (T11's tree is 25 ps deeper than T9's); top's rows of ``runs/signoff.csv``
     - +64.8 (sign-off); +42.3 (flow); +16.9 (flat)
     - 0
     - +8.3 (sign-off); +8.3 (flow); +6.6 (flat)
     - 0
     - 0
     - 4,274
     - die 2196.1 x 84.0
     - Top around tile T11, sections R12's flow, R12's checks and The clock insertion miss
   * - E13
     - R12's placement, the trunk's root and branch buffers BUFx16f and its repeaters BUFx12f (were BUFx24 and BUFx16f), from the clock tree; not adopted
     - GDS; tile clock pins at SS west 309.9 to 310.9 ps, east 309.4 to 312.7 ps; flat clk insertion 576.5 ps at SS (limit 595), flat timing passes in both modes; ``SIGNOFF FAIL``: the drawn trunk shorts on M4 at ``clock_trunk_we_repeater_1`` (routing, lvs)
     - +44.4 (flow); +16.9 (flat)
     - 0
     - +8.0 (flow); +8.0 (flat)
     - 0
     - 0
     - 4,274
     - die 2196.1 x 84.0
     - Top around tile T11, section Experiment E13

   * - E14
     - E13's trunk cells with the climbs drawn clear of the supply vias and of each other (commit 72c7a49's flow), on R12's placement in E13's build, from the clock tree
     - GDS; sign-off's routing and lvs pass (E13 failed both); tile clock pins at SS 309.5 to 312.8 ps; flat clk insertion 576.6 ps at SS; its databases are R13's byte for byte
     - +44.5 (flow); +16.9 (flat)
     - 0
     - +8.0 (flow); +8.0 (flat)
     - 0
     - 0
     - 4,274
     - die 2196.1 x 84.0
     - Clean run R13, section Experiment E14: the climbs on R12's placement
   * - R13
     - ``make signoff`` from a clean clone of main under ``/work`` (commit 72c7a49; started at 653c03f and fast-forwarded when the tile's final stage ended), tile T11 rebuilt byte for byte
     - GDS, ``SIGNOFF PASS`` at the release bars at both levels (top 30 checks, tile 28), own checks, scan shift, power and flat timing pass (clk insertion 576.6 ps at SS); 4 h 55 min
     - +68.8 (sign-off); +44.5 (flow); +16.9 (flat)
     - 0
     - +8.0 (sign-off); +8.0 (flow); +8.0 (flat)
     - 0
     - 0
     - 4,274
     - die 2196.1 x 84.0
     - Clean run R13, sections The clean run and R13's checks
   * - R14
     - ``make signoff`` of commit 9007347 (the ring node's write-lost change) at the ordinary bars with ``--record``, on a build whose tile stages were made from 36adf87 in the same session (T11's flow rebuilt)
     - GDS, ``SIGNOFF PASS`` at both levels (34 checks each), scan shift, power and flat timing pass (clk insertion 582.2 ps at SS); the top's own checks fail the port-register spread (45.7 ps at SS, limit 45)
     - +53.3 (sign-off); +44.2 (flow); +16.9 (flat)
     - 0
     - +9.3 (sign-off); +9.3 (flow); +5.8 (flat)
     - 0
     - 0
     - 4,293
     - die 2196.1 x 84.0
     - Run R14: the ring node's write-lost change
   * - E15
     - R14's clock-tree database, the trunk script with M6 obstructions from one spacing off each spine's edge to 0.32 um from its centre, global route to GDS in a copy of R14's build
     - GDS; trunk coupling 0.1 fF (R14 4.2 fF), tile clock pins 308.0 to 312.0 ps at SS, port-register spread 42.8 ps at SS, the top's own checks pass; sign-off's routing check fails on 50 M6 spacing markers between the spines and the obstructions (timing, clocks and lvs pass)
     - +44.4 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0
     - 4,293
     - die 2196.1 x 84.0
     - Run R14: the ring node's write-lost change, section Experiment E15
   * - E16
     - E15 with each obstruction from two M6 pitches off the spine's centre
     - GDS; sign-off's routing check passes on the routed database before the ECO stage; trunk coupling 0.11 fF, but the ew span's ground capacitance 31.0 fF; port-register spread 45.2 ps at SS (fails)
     - +42.2 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0
     - 4,293
     - die 2196.1 x 84.0
     - Run R14: the ring node's write-lost change, section Experiment E16
   * - R15
     - ``make signoff`` of commit 027e329 (the tile's clock gates behind a shared delay buffer moved ahead of it) at the ordinary bars with ``--record``; the tile built from synthesis by the committed flow
     - GDS, ``SIGNOFF PASS`` at both levels (34 checks each), own checks (port-register spread 22.7 ps at SS; the tile's own 21.2 ps), scan shift and power pass; flat timing fails hold at FF, -2.5 ps on ``lane_enable[0]`` and -11.1 ps in shift mode on ``scan_in[8]`` into a top scan flop
     - +66.0 (sign-off); +33.0 (flow); +19.6 (flat)
     - 0
     - +5.9 (sign-off); +3.0 (flow); -11.1 (flat)
     - 0
     - 0
     - 4,293
     - die 2196.1 x 84.0
     - Runs R15 and R16: the tile's port-register balance and the top's hold allowance
   * - R16
     - ``make signoff`` of commit fb898b9 (the ECO and Vt stages repair the hold of inputs that end at the top's registers from 20 ps before the mean) on R15's build, from the top's ECO stage, at the ordinary bars with ``--record``
     - GDS, ``SIGNOFF PASS`` at both levels (34 checks each), and PASS on every project check: own checks, scan shift, power and flat timing (hold at FF +9.4 ps, +1.9 ps in shift mode on ``scan_in[8]``); ``signoff/pending`` empty
     - +65.7 (sign-off); +32.7 (flow); +19.6 (flat)
     - 0
     - +9.4 (sign-off); +9.4 (flow); +1.9 (flat)
     - 0
     - 0
     - 4,293
     - die 2196.1 x 84.0
     - Runs R15 and R16: the tile's port-register balance and the top's hold allowance, section Run R16

Cells are the synthesized count (the flow's ``synth_stat``), before taps and placement repair, unless the row says otherwise. From T5 on, WNS, TNS and hold come from sign-off's own timing of the routed layout with extracted parasitics, and DRC is the router's count.

The time of ``make signoff`` stage by stage, and the order in which it now runs its parts side by side, are in the record Time of make signoff: run R11 and the order that follows it.

Runs of record
--------------

Main's run of record is R16: ``make signoff`` of commit fb898b9 on the build of R15 (commit 027e329, the tile's clock-tree change), continued from the top's ECO stage, with ``SIGNOFF PASS`` at both levels and PASS on every project check, flat timing included, so ``signoff/pending`` is empty (the run record Runs R15 and R16). It is not a release: it ran at the ordinary bars with ``--record`` on a build that R15 had begun, so ``runs/signoff.csv`` holds R16's rows for both levels. R15 passed all but flat timing's hold at FF on two inputs that end at the top's own registers; R14 (commit 9007347) missed the port-register spread (the run record Run R14: the ring node's write-lost change).

Release 1.0's run of record is R13: ``make signoff`` from a clean clone of main (commit 72c7a49) started and finished in one session, 4 hours 55 minutes, ending in ``SIGNOFF PASS`` at the release bars at both levels and PASS on every project check, flat timing included (the run record Clean run R13). Its tile is T11's database byte for byte (the run record Lane tile with pcs_valid out of the target select), and its top is E14's. R13's sign-off runs compared their figures with T11's and R12's rows of ``runs/signoff.csv`` and passed.

R12 (the run record Top around tile T11) was the top before it: ``SIGNOFF PASS`` but flat clk insertion at 600.7 ps at SS against 595 ps, which the trunk's smaller buffers of E13, with the climbs that E14 drew, took to 576.6 ps.

Earlier tops, for comparison with R11 to R16:

.. list-table::
   :header-rows: 1

   * - Run
     - Flat setup at SS, hold at FF (ps)
     - Flat insertion at SS (ps)
     - Clock tree report insertion at SS (ps)
     - Worst register clock-pin slew at TT (ps)
     - Top's registers against the tiles' (flow's reading)
     - Sign-off
   * - R9 (flow of commit beba00f)
     - +5.9, +5.9
     - 582.6
     - 574.9
     - 51.1 (``lane_active[15]``; lane 0's leaf net 17.1 fF)
     - 6.8 ps before
     - ``SIGNOFF PASS``, 28 checks, setup +39.5 ps, hold +8.1 ps
   * - R10 (experiment E8)
     - +17.7, +4.1
     - 573.6 (skew 69.1)
     - 565.9
     - 64.1 (``lane_active[0]``; leaf net 22.7 fF)
     - 12.8 ps after
     - ``SIGNOFF FAIL`` on that slew (limit 60)
   * - R11 (commit 1f8a51a)
     - -0.5, +2.0
     - 591.4 (skew 91.8)
     - 583.7
     - 45.2 (``lane_active[0]``)
     - 6.3 ps before
     - ``SIGNOFF PASS``, 30 checks, setup +35.7 ps, hold +3.2 ps
   * - R12 (flow of commit a1049ff, tile T11)
     - +16.9, +6.6
     - 600.7 (skew 77.3)
     - 594.6
     - 25.1 (``u_crossing.crossing_core.cmd_wdata[59]``)
     - 18.1 ps after
     - ``SIGNOFF PASS``, 28 checks, setup +64.8 ps, hold +8.3 ps
   * - R13 (commit 72c7a49, tile T11)
     - +16.9, +8.0
     - 576.6 (skew 76.8)
     - 570.5
     - 25.4 (``u_crossing.crossing_core.cmd_wdata[59]``)
     - 9.0 ps after
     - ``SIGNOFF PASS`` at the release bars, 30 checks, setup +68.8 ps, hold +8.0 ps
   * - R14 (commit 9007347, tile T11)
     - +16.9, +5.8
     - 582.2 (skew 80.1)
     - 575.9
     - 25.9 (``u_registers.register_value[15]``)
     - 19.2 ps after
     - ``SIGNOFF PASS``, 34 checks, setup +53.3 ps, hold +9.3 ps
   * - R15 (commit 027e329, its own tile)
     - +19.6, -2.5 (-11.1 in shift mode)
     - 578.2 (skew 76.0)
     - 572.6
     - 24.0
     - 21.1 ps after
     - ``SIGNOFF PASS``, 34 checks, setup +66.0 ps, hold +5.9 ps
   * - R16 (commit fb898b9, R15's tile)
     - +19.6, +9.4 (+1.9 in shift mode)
     - 578.2 (skew 76.0)
     - 572.6
     - 24.2
     - 21.0 ps after
     - ``SIGNOFF PASS``, 34 checks, setup +65.7 ps, hold +9.4 ps

R9 is the last top that passed flat timing as well. Neither R9 nor R10 can be rebuilt exactly, because their lane control registers' cells were stacked in the order of their memory addresses until commit 9945e47 (the run record Top routed to GDS, section Placement that followed memory addresses). Experiments E9 and E10 gave the far lane enable registers a clock buffer of their own and were not adopted. Experiment E11 put a sibling of the leaf buffer at each such register and took the worst register clock pin to 28.7 ps at TT on R11's placement, with sign-off's timing group passing. It is not in the flow yet.

R10's sign-off run counted five mutant survivors at the top against four in R9's and R11's, with the same RTL and bench, because its proof of mutant 103 ended without a verdict (``tb/README.rst``).
