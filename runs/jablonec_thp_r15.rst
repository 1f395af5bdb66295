Runs R15 and R16: the tile's port-register balance and the top's hold allowance
===============================================================================

Run R14 (commit 9007347, the ring node's write-lost change) missed one of the top's own checks: the tiles' port
registers spread 45.7 ps from their mean at SS against the specification's 45 ps, 40.9 ps of it inside the tile
(the run record Run R14: the ring node's write-lost change). Run R15 builds and judges the block with a change to
the tile's clock-tree stage that takes the late port registers nearer the mean (commit 027e329). R15 passed every
part but flat timing, which read two hold misses at FF on inputs that end at the top's own registers. Run R16 is
R15's build continued from the top's ECO stage with an allowance for those inputs (commit fb898b9).

The tile's clock gates behind a shared delay buffer
---------------------------------------------------

Read on R14's tile (T11's flow) with OpenSTA at SS on its final parasitics, the clock paths of the first FFE
stage's head registers, which take ``pcs_data``, are::

    lane gate  > clkbuf_2_3_0_lane_clk                                > group 6, 7 gates   registers at 189 to 195 ps
    lane gate  > clkbuf_2_3_0_lane_clk > delaybuf_2_clk               > group 4, 5 gates   registers at 217 to 223 ps
    lane gate  > delaybuf_6_clk > clkbuf_2_1_0_lane_clk               > group 0 gate       registers at 201 ps
    lane gate  > delaybuf_6_clk > clkbuf_2_1_0_lane_clk > delaybuf_4_clk > group 1, 2, 3 gates  registers at 251 to 259 ps

(late arrivals; the prefix's third stage, whose first scan flop takes ``scan_in``, hangs behind ``delaybuf_4_clk``
too). The tree builder's delay buffers balance the ungated registers against the two levels of clock gates, and
``delaybuf_4_clk`` drives 14 loads, the gates of other registers among them. The tile's port-register balance
step (``flow/lane_tile/balance_port_registers.tcl``) only shortened chains of delay buffers directly in front of
port registers, so it found one group (11 registers behind 8 delay buffers) and left these gates where they were.

The step now also walks from each port register up through leaf buffers and gates to the first delay buffer. A
gate whose clock input that buffer drives, and whose port registers arrive more than 20 ps after the port
registers' mean on average, moves from the buffer's output to its input when that brings them nearer the mean.
The buffer stays for its other loads. On the clock-tree database (estimated wires)::

    Port balance: mean arrival 183.3 ps after the chains were shortened
    Port balance: gate u_prefix.u_stage_3.g_group\[0\].g_head.u_register.u_gate.u_cell, 1 port registers at +37.0 ps, behind delaybuf_4_clk of 39.6 ps, moved ahead of it
    Port balance: gate u_stage_1.g_group\[4\].g_head.u_register.u_gate.u_cell, 24 port registers at +5.4 ps, behind delaybuf_2_clk of 34.4 ps
    Port balance: gate u_stage_1.g_group\[3\].g_head.u_register.u_gate.u_cell, 24 port registers at +34.3 ps, behind delaybuf_4_clk of 35.6 ps, moved ahead of it
    Port balance: gate u_stage_1.g_group\[2\].g_head.u_register.u_gate.u_cell, 24 port registers at +31.7 ps, behind delaybuf_4_clk of 34.6 ps, moved ahead of it
    Port balance: gate u_stage_1.g_group\[1\].g_head.u_register.u_gate.u_cell, 24 port registers at +37.9 ps, behind delaybuf_4_clk of 33.5 ps, moved ahead of it
    Port balance: gate u_stage_1.g_group\[5\].g_head.u_register.u_gate.u_cell, 24 port registers at +2.0 ps, behind delaybuf_2_clk of 34.4 ps
    Port balance: gate u_config_chain.u_activity_gate.u_cell, 72 port registers at +10.9 ps, behind delaybuf_1_clk of 19.5 ps
    Port balance: 4 clock gates moved ahead of their delay buffer

The project's clock tree report on that database read the tile's port registers within 30.1 ps of their mean
(R14's tile at the same stage: 47.4 ps), and the repair after the tree inserted 2,248 hold buffers (R14's tile:
2,473), since the PCS inputs of groups 1 to 3 no longer wait for a late clock.

How R15 was made
----------------

- 22:06 UTC: a fresh clone of main at commit 150b163 in ``/work/s2``, with ``build`` a link to an empty folder
  under ``/var/cache``, ran ``make lane_tile-cts``; the new balance script was copied into the clone before its
  clock-tree stage started, and that stage ran with it.
- 22:18:33: the clone fast-forwarded to commit 027e329, whose balance script is the copied file byte for byte, and
  ``make signoff SIGNOFF_RELEASE=no SIGNOFF_ARGS=--record`` started. Its stamps found the tile's synthesis,
  placement and clock tree up to date and went on from the tile's routing. It ended at 01:58:40 UTC, 3 hours 40
  minutes; ``runs/r15_stage_times.rst`` gives every stage. It was written with ``--start`` at make signoff's
  start, so its first row counts the tile's synthesis, which ``make lane_tile-cts`` had built from 22:06:52 to
  22:08, from 22:18 and reads -10.0 minutes; the rows after it are the stages' own times, and its total runs from
  22:08.

R15 is not a release: it did not start from an empty build folder, and it ran at the ordinary bars with
``--record``, since the tile's change moves the figures that ``runs/signoff.csv`` records.

R15's tile
----------

The tile is built by the committed tile flow from synthesis, so it is a new tile, not T11's database. From its
sign-off run (``runs/r15_tile_signoff_excerpt.txt``): ``SIGNOFF PASS lane_tile``, 34 checks (27 passed, 7 with
nothing to judge), setup +19.6 ps (T11 +17.0), hold +13.5 ps (T11 +12.6), cell area 4409.9 um2 (T11 4428.9),
wire 193,197 um, 10.16 mW, IR drop 0.25%, coverage 100% and 100%, mutants 30 of 30 and 20 of 20. Its own checks
pass: insertion 241.4 ps at SS (T11 244.4), skew 70.2 ps, and the port registers within 21.2 ps of their mean at
SS (T11 40.9 ps), the farthest now the early group 6 (``pcs_data``, -21.2 ps). The picture is
``lane_tile_routed_r15.png``.

R15's top
---------

The top's flow is R14's; only the tile's views differ. From the flow's logs:

- Global route: setup -174.3 ps on the estimate, hold +9.4 ps (R14: -171.6 and +9.6).
- ECO stage, first reading on extracted parasitics: setup +31.2 ps, hold -7.1 ps (margin 10 ps); 75 hold buffers
  on 80 endpoints. The Vt stage swapped nothing. Final report: setup +33.0 ps (``lane_enable[2]``), hold +3.0 ps
  (``scan_in[8]`` into the SI of ``u_registers.pending_address[1]``), tile clock pins at SS 312.2 to 317.6 ps; the
  top's registers 21.1 ps (SS) and 14.5 ps (FF) after the tiles' registers, as in R14 (19.2 and 14.5 ps).

R15's checks
------------

Summary (``build/signoff/summary.txt``)::

    SIGNOFF PASS signoff lane_tile
    SIGNOFF PASS signoff jablonec_thp
    PASS own-checks-lane_tile
    PASS own-checks-jablonec_thp
    PASS scan-shift-lane_tile
    PASS scan-shift-jablonec_thp
    PASS power-report
    FAIL flat-timing (build/signoff/flat-timing.log)

- Top: ``SIGNOFF PASS jablonec_thp``, 34 checks (29 passed, 5 with nothing to judge), record written. Setup +66.0
  ps at SS, hold +5.9 ps (shift mode at FF; functional +9.9 ps), register clock-pin slew 24.0 ps at TT, port
  skew 27.0 ps (R14: 18.4 ps), IR drop 1.46%, cell area 2388.3 um2, wire 245,221 um, 191.5 mW,
  coverage 100% and 100%, mutants 29 of 30 and 17 of 20 (survivors 14, 101, 105 and 109, as in R14).
  ``runs/r15_signoff_excerpt.txt`` holds the report in short.
- Own checks of the top: the port-register spread reads 22.7 ps at SS (lane 12's group 6 head, early) and 13.3 ps
  at FF, against R14's 45.7 and 29.0 ps; clk insertion 572.6 ps at SS, skew 75.9 ps; SLVT 1.7% of the block's
  571,894 cells, 98.1% of 48,396 flops gated. The clock pins of lanes 10 and 11 still come about 5 ps after those
  of lanes 12 to 15 (331.2 against 325.4 to 325.6 ps, late arrival at SS), as in R14.
- Power report: 374.0 mW at full load, 195.3 with eight lanes (52.2%), 17.4 at idle (4.6%), SRAMs apart 9.3 mW.
- Scan shift through all chains of both netlists.
- Flat timing (``runs/r15_flat_excerpt.txt``): setup +19.6 ps at SS (``scan_in[0]`` into lane 0's first scan flop,
  the prefix's third stage, whose gate the tile's step moved 39.6 ps earlier), clk insertion 578.2 ps at SS and
  421.9 ps at FF, skew 76.0 and 60.7 ps. Hold at FF fails in both modes:

  ::

      routed func fast:  hold WNS -2.5 ps, 1 failing endpoint   lane_enable[0] into u_lanes.lane_active[0]
      routed shift fast: hold WNS -11.1 ps, 2 failing endpoints scan_in[8] into the SI of u_registers.pending_address[1],
                                                               and lane_enable[0] again

The flat hold misses
--------------------

Both paths run from a core-clock input to one of the top's own registers. Their minimum delay of 0 counts from the
mean clock arrival, which the constraints find as a register near the mean (``at_mean_arrival``). Read at the top,
with the tiles as their views, that register is near the mean of the top's registers; read flat, it is near the
mean of every register of the block, which the tiles' registers make, and the top's registers come 14.5 ps after
those at FF. The flow's repair reads the top's constraints. Read with the flow's constraints on R15's routed top
and its extracted parasitics, ``lane_enable[0]`` had +12.65 ps of hold at FF and the SI path +4.02 ps, each 15.1
ps above flat timing's reading (-2.5 and -11.1 ps). The SI path had come out of the ECO stage's repair at its 10
ps margin on estimated wires for the new buffers, and routing took 6 ps of that.

R14 read +5.8 ps flat on the lane enables with the same flow: the margin was thin there too, and R15's lane enable
registers came 17 ps later at FF (378.1 to 396.9 ps against 361.1 to 379.6 ps by the flow's final report).

The fix, commit fb898b9: the ECO and Vt stages read ``constraints/jablonec_thp_eco.sdc``, the flow's constraints
with the minimum input delay of the lane enables and of the core clock's scan inputs at -20 ps from the mean (the
15.1 ps, and about 5 ps that flat timing reads hold worse than a level alone). On R15's routed top that file reads
20 ps less hold on both paths and leaves the scan inputs' unclocked maximum delay as it was (setup from
``scan_in[8]`` +725.26 ps with either file). The scan inputs' paths into the tiles have over 260 ps of hold at FF
by that file, so only the lane enables and the top's own scan flops get new hold cells; the flat setup path from
``scan_in[0]`` into lane 0 is not touched. Sign-off reads the functional and shift constraints, not this file.

Run R16
-------

R16 is ``make signoff SIGNOFF_RELEASE=no SIGNOFF_ARGS=--record`` of commit fb898b9 in the same clone and build,
started at 02:03:56 UTC (a first start at 02:01 with the lane enables' allowance alone was stopped at the ECO
stage's extraction, once the shift-mode miss had been read). Its stamps found every stage up to the top's routing
up to date and went on from the top's ECO stage; every part of the sign-off ran again, since the checkout's files
had changed, and the top's sign-off run waited for the tile's as ``make signoff`` orders them. It ended at
04:05:01 UTC, 2 hours 1 minute; ``runs/r16_stage_times.rst`` gives its stages (it counts from the tile's
synthesis in R15, so its tile rows are R15's and its top rows up to routing too).

- ECO stage, first reading on the ECO constraints: setup +31.2 ps, hold -27.1 ps (margin 10 ps); 98 hold buffers,
  196 nets changed (R15: 75 and 150). The Vt stage swapped nothing. Final report on the flow's constraints: setup
  +32.7 ps, hold +9.4 ps (R15: +33.0 and +3.0 ps); the clock figures are R15's, since the tree did not change.
- Own checks of both levels, scan shift and the power report pass as in R15 (port-register spread 22.7 ps at SS
  and 13.3 ps at FF; 374.0, 195.3 and 17.4 mW, 52.2% and 4.6%).
- Flat timing (``runs/r16_flat_excerpt.txt``): PASS in both modes at both corners. Setup +19.6 ps at SS (the
  ``scan_in[0]`` path of R15, untouched), hold +9.4 ps at FF in the functional mode (a register path in the top)
  and +1.9 ps in shift mode, now on ``scan_in[8]`` into the SI of ``u_registers.pending_address[1]`` (R15: -11.1
  ps), where the ECO stage added one hold buffer; the lane enables read +16.2 ps of hold at FF (R15: -2.5 ps).
  clk insertion 578.2 ps at SS and 421.8 ps at FF, skew 76.0 and 60.6 ps. The SI path came out of the repair below the
  10 ps margin that the ECO constraints aimed at (by about 13 ps, reckoning the 15.1 ps between the flow's reading
  and flat timing's), since the repair judges a new buffer on estimated wires and routing then lengthened the
  wires around it: the margin left there is thin.
- Top: ``SIGNOFF PASS jablonec_thp``, 34 checks (29 passed, 5 with nothing to judge), record written. Setup +65.7
  ps at SS, hold +9.4 ps at FF in both modes (R15: +66.0 and +5.9 ps), port skew 27.0 ps, IR drop 1.46%, cell area
  2389.9 um2, wire 245,304 um, 191.5 mW, coverage 100% and 100%, mutants 29 of 30 and 17 of 20 (survivors 14, 101,
  105 and 109). ``runs/r16_signoff_excerpt.txt`` holds the report in short.
- Tile: ``SIGNOFF PASS lane_tile`` again on R15's tile, with R15's figures (``runs/r16_tile_signoff_excerpt.txt``).

Summary (``build/signoff/summary.txt``)::

    SIGNOFF PASS signoff lane_tile
    SIGNOFF PASS signoff jablonec_thp
    PASS own-checks-lane_tile
    PASS own-checks-jablonec_thp
    PASS scan-shift-lane_tile
    PASS scan-shift-jablonec_thp
    PASS power-report
    PASS flat-timing

With every part passed, ``signoff/pending`` is emptied, and R16 is main's run of record. ``runs/signoff.csv``
holds R16's rows: the top's as R16 wrote them, the tile's as R15 wrote them and R16 wrote them again.

``make handoff`` on R16's build (two threads, 02:38 to 02:59 UTC, beside the tile's sign-off run, the power report
and flat timing) wrote all 16 views, and its check passed all 13 parts.

.. image:: jablonec_thp_routed_r16.png

R16's routed top; R15's is ``jablonec_thp_routed_r15.png``.
