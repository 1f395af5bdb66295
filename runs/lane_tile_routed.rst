Lane tile routed to GDS (runs T5 to T9)
=======================================

T5 takes the tile of T4 through its clock tree, routing and GDS with ``make lane_tile-final`` (before the ECO stage existed), and T6 repairs T5's routed database by the scripted ECO stage (``make lane_tile-eco``) and writes the GDS again. Both come from the RTL of commit 8742c92 (unchanged since); the constraints are those of commit 06e8b7a (chain inputs 420 ps, chain outputs 540 ps, ``lane_id`` 200 ps).

.. image:: lane_tile_routed.png
   :width: 600

The picture is T5's routed tile, 122.6 x 62.4 um.

Clock tree
----------

The tree is the flow's own, built from LVT buffers with clock wires estimated on M5, and its root buffer swapped to SLVT. Every datapath flop sits behind two clock gates (the lane gate, then its group's gate), the chains and coefficient registers behind one, and 27 control flops behind none; the tree builder balances the last with a chain of nine delay buffers. A trial of the tree on T4's placement with the old budgets missed setup by 49 ps: ``lane_id`` and ``cap_in_valid`` reach clock-gate enables near the tree's root, where the clock arrives about 180 ps before the mean arrival that the port budgets count from. The budgets moved (chain inputs 480 to 420 ps and outputs 480 to 540 ps, ``lane_id`` 480 to 200 ps, see the specification's Timing budgets), and the same tree then met setup.

A post-tree step (``flow/lane_tile/balance_port_registers.tcl``) shortens a delay chain whose port registers arrive more than 20 ps late on average. In T5 the ungated port registers arrived 15 ps after the mean (two corners' mid arrival), so it removed nothing. Hold repair after the tree added 2,814 buffers, most of them on scan links between flops of different clock-gate groups.

The project's clock report on T5's routed database, with the flow's extracted parasitics::

   slow corner: insertion 313.7 ps (limit 595), least 270.6 ps, skew 43.1 ps (limit 100)
                port registers within +20.9 ps of their mean (998 registers)
   fast corner: insertion 182.2 ps, skew 33.2 ps, port registers within +17.7 ps
   SLVT 0.3% of 34,883 cells (limit 35%); 99.2% of 2,951 flops behind clock gates (limit 90%)

The tile's tree takes 313.7 ps at the slow corner, against the 250 ps that the plan shares to it. The whole insertion stays within 595 ps only if the top's trunk takes at most 281 ps.

Routing
-------

Global routing had no overflow (38.5% of the resources used) and reported +10.7 ps of setup slack after its repair. Detailed routing ended with no violation and no antenna violation, in 47 minutes on six threads.

Sign-off of T5
--------------

``signoff run signoff/lane_tile.toml -j 6`` on T5 (out folder ``build/signoff/lane_tile_s1``, 23 minutes) passed lock, design, bench, coverage (100% of lines and branches), mutants, equiv, rtl, structure, crossings, size, placement, macros, grid, routing, antenna, drc, lvs, power, ir, corners, parasitics, clocks, sdc, constrained and exceptions. It missed:

- slack: setup at SS -9.3 ps, two endpoints (TNS -15.7 ps), from an active coefficient register to stage 6. Hold is met at every corner (+9.8 ps at FF).
- electrical: 3,022 pins over the slew limit, all on the ``scan_en`` net. The flow's constraints hold ``scan_en`` at 0 by case analysis, so the resizer never buffered its net.
- gatesim: ``+test=ring`` failed from random starts on both netlists. The bench compared two staged words that no step of the run had written; it now writes all four and refuses to compare an unwritten word (commit 3746e2e). The tile and the RTL were not at fault.
- record: no ``runs/signoff.csv`` yet.

Other figures of the run: 34,883 placed cells, 62.1% utilization of the core by signoff's count (taps and fill aside), 191.7 mm of wire, power 9.94 mW on signoff's workload at typical, IR drop 0.35% (limit 1%), clock latency 281 ps and skew 41 ps by signoff's count, port skew 22 ps, clock slew 26.9 ps.

ECO (T6)
--------

The ECO stage reads the routed and filled database, extracts parasitics, and runs ``repair_design`` with the scan enable left free (``constraints/lane_tile_flow.sdc``), then setup and hold repair. Unchanged cells are locked while the new and resized ones are legalized. Its first timing report equals sign-off's (WNS -9.3 ps, TNS -15.7 ps, hold +9.8 ps). It inserted 48 buffers on the ``scan_en`` net, resized five cells for setup and added 187 hold buffers (235 cells in all, 424 nets changed).

Routing only the changed nets did not work: the detailed router routes every net that has a guide and treats the old wires as obstacles, and its first pass left 1.1 million violations. The stage therefore removes every signal wire and routes again along the global routes, which takes as long as the flow's own detailed routing.

The flow's own report after T6's ECO read setup -2.3 ps, hold +13.1 ps and 11 pins of the scan enable's net up to 12.7 ps over the slew limit. Sign-off of T6 (out folder ``build/signoff/lane_tile_s2``) disagreed, and failed routing, drc and lvs:

- routing and drc: thousands of minimum-area, corner-spacing and via-enclosure markers on M2 to M4, and five wires of the database missing from the GDS. The stage extracted parasitics for its last report before it wrote the database, and extraction drops the router's patches. The stage now writes the database first.
- slack: setup -9.8 ps at SS (five endpoints, from ``pcs_valid`` into stage 1), against the stage's own -2.3 ps, since its last report read parasitics that lacked the patches.
- electrical: the same 11 pins of the scan enable's net over the slew limit.

It passed the other 21 checks, gatesim among them with the corrected ring run (22 of 22 items), and bench, coverage and mutants with the new bench. T6 is therefore not used: the layout of record is T5's until the corrected ECO stage, with wider margins (slew and load 10%, setup 30 ps), has run again as T7.

ECO again (T7)
--------------

T7 runs the corrected ECO stage (database written before extraction; slew and load margins of 10%, setup margin 30 ps) on T5's routed database, with ``make lane_tile-eco lane_tile-final`` at commit f595afb. It buffered the scan enable's net with 52 cells, resized 123 cells for setup (115 of them to a faster Vt) and added 190 hold buffers. Its own report after routing read setup +2.2 ps, hold +12.3 ps and no slew miss. T7 is the tile's layout of record.

.. image:: lane_tile_routed_eco.png
   :width: 600

``signoff run signoff/lane_tile.toml -j 6 --record`` on T7 (out folder ``build/signoff/lane_tile_s3``, 28 minutes) passed 24 checks: lock, design, bench, coverage, mutants, gatesim (22 of 22), equiv, rtl, structure, crossings, size, placement, grid, routing, drc, lvs, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, and electrical once its stale pending row was gone. Only slack stays open:

- setup at SS -5.1 ps, four endpoints from ``pcs_valid`` into stage 1 (-15.3 ps in all). Hold is met at every corner (+12.5 ps).

The run wrote the tile's row of ``runs/signoff.csv`` (setup -5.083 ps, hold +12.544 ps, 9.97 mW at typical, 191,987 um of wire). Repair before routing reached +30 ps, but routing every net again moved the slack by 35 ps, so a margin of 30 ps is not enough for this stage; the next round needs either a routing step that keeps the unchanged nets' wires or a repair on the routed wires themselves.

The project's clock report on T7: insertion 313.7 ps at SS (least 269.6 ps) with 44.1 ps of skew, and 182.3 ps with 33.3 ps at FF, in both modes; port registers within +21.8 ps (SS) and +18.2 ps (FF) of their mean; SLVT 0.6% of 35,127 cells; 99.2% of flops gated. The scan shift simulation passed on T7's netlist and on the top's of run R2.

Vt ECO (T8)
-----------

T8 adds the Vt stage (``make lane_tile-vt``, ``flow/scripts/vt_extract.tcl`` and ``flow/scripts/vt_swap.tcl``) between T7's ECO and the final stage, at commit 69eb8c0 with the scripts moved under ``flow/scripts`` since. An ASAP7 cell and its other-Vt twins share outline, pins and obstructions in the kit's LEFs, so the stage swaps masters on the routed database and routes nothing: the layout is T7's, and only the Vt layers of the GDS change.

The stage reads extracted parasitics before the constraints, as sign-off does. T7's ECO read them the other way round: the port budgets count from the registers' mean clock arrival, which the constraints compute as they are read, and without parasitics that mean came out 7 ps early. That is the gap between T7's own report (+2.2 ps) and sign-off's (-5.1 ps); the stage's first report reads -4.9 ps.

It then swaps the clock tree: 429 cells, the tree's buffers and delay buffers from LVT to SLVT and the 70 clock gates from RVT to LVT. A trial with the gates at SLVT too sped the gated branches more than the ungated registers behind the tree's delay buffers, which then sat 40 ps after the port registers' mean; with the gates at LVT they sit 29 ps after it. Last it swaps to SLVT the cells of each path under a 15 ps setup margin, keeping a swap only while hold stays at 10 ps or more (or no worse) at both corners: 4 cells. Its report after the swaps reads setup +15.5 ps and hold +11.8 ps.

.. image:: lane_tile_routed_eco.png
   :width: 600

The picture is T7's, whose geometry T8 keeps.

``signoff run signoff/lane_tile.toml -j 6 --record`` on T8 (out folder ``build/signoff/lane_tile_s4``, 21 minutes) ends in ``SIGNOFF PASS lane_tile``: 26 checks pass, and frozen, macros, antenna, rebuilt, levels, goals, faults and record have nothing to judge. Its figures, in ``runs/signoff.csv``:

- setup +14.8 ps at SS and hold +11.5 ps at FF in the functional mode; shift mode +2,520.8 ps and +12.1 ps
- clock latency 235.7 ps and skew 45.1 ps by sign-off's count, port skew 25.9 ps, clock slew 25.1 ps
- 35,127 placed cells, 62.6% utilization, 192.0 mm of wire, no router or deck marker
- 10.20 mW on sign-off's workload at typical (1.77 mW of it in the clock), IR drop 0.37%
- mutants: 26 of 30 caught (86.7%), the bar met; 7 survivors are listed for the bench

The project's own checks on T8 (``make own-checks-lane_tile`` with the final stage's parasitics) pass: insertion 267.1 ps at SS (least 224.7 ps) with 42.4 ps of skew, and 172.5 ps (least 132.9 ps) with 39.6 ps at FF, in both modes; port registers within +29.4 ps (SS) and +23.4 ps (FF) of their mean; SLVT 1.6% of 35,127 cells; 99.2% of 2,951 flops behind clock gates, the 24 others ungated on ``clk``. The tile's tree is still 17 ps over the plan's 250 ps share at its latest register, an ungated one behind the delay buffers.

Clean rebuild
-------------

``make signoff`` on a clean clone of commit 9e46445 rebuilt the tile from synthesis to GDS (about 1 hour 50 minutes at six threads, detailed routing about an hour of it) and ran its sign-off (``signoff run signoff/lane_tile.toml -j 4``, 41 minutes beside the top's run). It ended in ``SIGNOFF PASS lane_tile`` with 27 checks passed, record among them, and the same figures as T8: setup +14.8 ps, hold +11.5 ps, 10.195 mW, 30,729 synthesized cells, 192.0 mm of wire. The project's own checks on it pass as on T8 (267.1 ps and 42.4 ps at SS). The rebuilt tile is T8.

Gate root buffers (experiment E1)
---------------------------------

The block's insertion from its pin misses 595 ps by 44 ps at SS (run R4 with T8), and the trunk's spans are near their best for its cells (see the top's record, section Clean rebuild), so E1 looks for the tile's share. The clean rebuild of T8 (see section Clean rebuild) gives this clock path to a gated register at SS: the tile's pin 11 ps, two root buffers 26 and 27 ps, the lane's clock gate (ICGx1, LVT) 24 ps, its tree's root buffer 30 ps and a branch buffer 36 ps, the register group's clock gate 39 ps, its root buffer 29 ps and a leaf buffer 35 ps: 259 ps, of which the two root buffers under the gates are 59 ps. The tree builder gives every gated net a tree of its own that starts at such a buffer, so each ICGx1 drives one buffer.

``flow/lane_tile/collapse_gate_roots.tcl``, sourced by ``post_cts.tcl`` when ``TILE_COLLAPSE_GATE_ROOTS=1``, connects each such root buffer's loads to its gate, removes the buffer (68 in the tile) and gives the gate the SLVT cell that drives them (ICGx4 above six loads, else ICGx3). The port-register balance then took three buffers off the ungated registers' delay chain. E1 ran only the clock-tree stage, from the placed tile of the clean rebuild of T8 (the command of ``make lane_tile-cts`` with ``TILE_COLLAPSE_GATE_ROOTS=1``, in a build folder of its own, at the commit of this record), and judged it with the project's clock report on placement-estimated parasitics, after ``scripts/clock_vt_estimate.tcl`` had swapped the tree to SLVT and the remaining gates to LVT as the Vt stage does:

.. list-table::
   :header-rows: 1

   * - Tree (clock-tree stage, tree swapped to SLVT)
     - Insertion at SS, latest and least
     - Skew at SS
     - At FF, latest and skew
     - Port registers from their mean, SS
   * - T8's flow
     - 270.3 ps, 228.5 ps
     - 41.9 ps
     - 173.7 ps, 36.2 ps
     - +27.4 ps
   * - E1
     - 243.5 ps, 197.8 ps
     - 45.7 ps
     - 151.8 ps, 25.7 ps
     - -24.4 ps

T8's routed tile read 267.1 ps and 172.5 ps, within 3 ps of this estimate for its flow. After E1's repair, setup stood at +14.3 ps and hold at +15.0 ps (T8's flow: +10.4 ps and +15.0 ps). E1's latest register is an ungated one behind the shortened delay chain, so a further buffer off that chain would bring the tile near its 250 ps share less some 15 ps. A first try that kept each gate's RVT flavor was slower than T8's flow (327.8 ps against 319.5 ps before the Vt swap). With E1 the block would sit near 612 ps, still over 595 ps, so the trunk has to gain too. E1 is not routed: the flow keeps the step off, and ``make signoff`` builds T8's tree.

Port root level (experiment E2) and run T9
------------------------------------------

With E1 the tile's clock still passes two buffers between its pin and the lane's clock gate: the tree builder's root buffer behind the pin (``clkbuf_0_clk``, a BUFx8) and a second level (``clkbuf_1_0__f_clk``, a BUFx8, which drives the lane gate and the capture chain's activity gate). The ungated registers hang on a chain of delay buffers that starts at the pin. In the block the pin is driven by the trunk's last BUFx24, which can drive the second level itself. ``flow/lane_tile/collapse_clock_root.tcl``, sourced by ``post_cts.tcl`` after E1's step when ``TILE_COLLAPSE_CLOCK_ROOT`` is at least 1, takes out one level of root buffers on the port's net for each count, with the first delay buffer of every chain there, and connects their loads to the port's net.

E2 ran the clock-tree stage from the placed tile of this session's build (identical in its flow to T8's), each variant in a build folder of its own with ``TILE_COLLAPSE_GATE_ROOTS=1``, and judged it as E1 was judged (``scripts/clock_vt_estimate.tcl``, then the project's clock report at SS on placement-estimated parasitics). E1's figures came out identical to the earlier run:

.. list-table::
   :header-rows: 1

   * - Tree (clock-tree stage, tree swapped to SLVT)
     - Insertion at SS, latest and least
     - Skew at SS
     - Setup and hold after repair
   * - E1
     - 243.5 ps, 197.8 ps
     - 45.7 ps
     - +11.6 ps, +15.0 ps (this build)
   * - E1 and E2, one level
     - 222.9 ps, 177.1 ps
     - 45.7 ps
     - +11.6 ps, +15.0 ps
   * - E1 and E2, two levels
     - 203.5 ps, 145.7 ps
     - 57.7 ps
     - +14.6 ps, +15.0 ps

In all three the latest register is ``u_ffe.u_stage_6.g_group[6]``'s (two levels: the configuration chain's ``u_message``), a gated register, so the statement above that E1's latest register is an ungated one was wrong. At two levels the lane gate's and the activity gate's CLK pins sit on the port's net; with the tile's own driving cell (a BUFx4, RVT, as its constraints give every input) their slew at SS read 83 and 85 ps, against sign-off's limit of 60 ps at typical for a register's clock pin, so the flow takes one level (``TILE_COLLAPSE_CLOCK_ROOT ?= 1``) and E1's step is on (``TILE_COLLAPSE_GATE_ROOTS ?= 1``), both from commit 5e654a8.

Run T9 is the tile built with both, from the placed tile of this session's build through routing, the ECO stage, the Vt stage and the final stage (``make lane_tile-final``, six threads; the ECO's detailed route took about 55 minutes). The Vt stage reports setup +15.1 ps and hold +11.5 ps. The project's own checks on T9 (``make own-checks-lane_tile``) pass: insertion 219.1 ps at SS, at a register of ``u_capture_chain.u_data`` (least 173.5 ps), with 45.7 ps of skew, and 138.4 ps (least 112.3 ps) with 26.1 ps at FF, in both modes; port registers within 24.3 ps (SS) and 11.4 ps (FF) of their mean; SLVT 1.4% of 34,829 cells; 99.2% of 2,951 flops behind clock gates. Against T8 the tile's insertion fell by 48.0 ps at SS and 34.1 ps at FF.

T9's sign-off run (``make signoff-run-lane_tile SIGNOFF_ARGS=--record``, four threads, 85 minutes beside the top's flow and the experiments) ended in ``SIGNOFF PASS lane_tile`` with 26 checks passed: setup +20.1 ps at SS and hold +11.5 ps at FF, IR drop 0.38%, 9.99 mW on sign-off's workload, utilization 62.2% by sign-off's count, clock slew 25.6 ps, skew 43.3 ps, port skew 22.3 ps, mutants 27 of 30. Its clock latency figure at SS reads 195.1 ps. The run wrote the tile's figures to ``runs/signoff.csv`` (``--record``), since the new tree moved them by more than the record check's 2%. The verdict lines and the own checks' summary are in ``runs/t9_signoff_excerpt.txt``.
