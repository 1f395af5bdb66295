Tile ECO stage, incremental routing (run T10)
=============================================

The tile's ECO stage (``flow/lane_tile/eco.tcl``, ``make lane_tile-eco``) repairs the routed tile on extracted parasitics and then routes it again. Up to run T9 it removed every signal wire before its detailed route, because an earlier try that removed only the changed nets' wires had ended with 1.1 million violations (the run record Lane tile routed to GDS, section ECO (T6)). Routing every net again took about as long as the flow's own detailed routing (102 minutes at six threads in the clean rebuild of T9) and moved setup by 35 ps after the repair (section ECO again (T7) of the same record). The stage also read the flow constraints before the extracted parasitics, so its port budgets counted from a mean clock arrival about 7 ps early (section Vt ECO (T8)), and its extraction counted every via as free, since the technology LEF gives the cut layers no resistance.

Change
------

The stage now runs in two sessions, as the top's ECO stage does. ``flow/scripts/vt_extract.tcl`` extracts the routed and filled database with the platform's cut resistances, and ``eco.tcl`` reads that SPEF for each corner before the flow constraints, which is sign-off's order. After the repair and the legalization of the new and resized cells, the stage removes the wires of the nets whose pins were split off, moved or changed cell, and routes those nets globally with ``global_route -end_incremental``. ``detailed_route`` then keeps every net that still has its wires: its first three passes route only the nets without wires and may not rip up the others, and its later passes repair violations near their markers, where they may move a kept net. The router's arguments and the antenna loop after it are those of the flow's route stage. A cell that only changed Vt keeps its outline and pins, so it counts as unchanged and stays locked during legalization. The stage fails when the router leaves a violation (``FLW-0921``) or an antenna violation (``FLW-0922``). It times nothing after routing, because extraction in the same session would drop the router's patches from the database. The Vt stage extracts and times the result.

Run T10
-------

T10 is T9's routed tile rerun from the ECO stage. Its input is the clean rebuild's build folder of commit 1f8a51a, copied unchanged. The ECO stage of commit 1c50859 (whose comments were reworded after the run) and then the Vt and final stages ran on four threads (``make NUM_CORES=4 lane_tile-eco``, then ``lane_tile-vt`` and ``lane_tile-final``, with ``-o`` on the earlier stages' stamps). Other jobs kept the machine's load at 11 to 16 on its 15 cores, so the wall-clock times below are high, and CPU time compares the two routes better.

The repair inserted 54 buffers on the scan enable's net, resized 48 cells (44 of them to another Vt) and added 212 hold buffers. The stage's log::

   ECO: before
   worst slack max 2.6
   worst slack min 5.4
   ECO: 222 nets changed, 266 nets and 266 cells added
   ECO: 614 nets to route, 34348 nets keep their wires
   [INFO DRT-0267] cpu time = 04:24:15, elapsed time = 01:10:43, memory = 10372.67 (MB), peak = 11463.46 (MB)
   ECO: 614 nets routed, 197 routed nets rerouted, 0 routing violations left

The router's passes left 3,154, 596, 475, 17, 4, 4 and 0 violations.

Of the 614 nets that the router routed, 222 had changed pins and 266 were new. The other 126 kept their pins: 94 of them sit on the 30 cells that ended with only another Vt, and the other 32 most likely on cells whose master the repair swapped and then restored (it reported 48 cells resized, of which 32 differ at the end). The global router removes the detailed wires of every net on a cell whose master changed, as a scratch session showed on one swapped cell, so those nets are routed again although their wires were still valid. 197 of the 34,348 kept nets came out with other wires, 79 of them already after the first pass, which rips up no kept net; what changed on those 79 was not examined. ``check_antennas`` found no violation. A second run of the stage on the same input counted the same 222, 266 and 614 nets.

The repair's own estimate holds after routing. The repair's setup pass ended at +31.8 ps on ``u_ffe.u_stage_6.g_group[2].g_plain.u_register.q[44]``, and the same endpoint reads +30.9 ps after routing, a loss of 0.9 ps. Every other endpoint but one gate's enable (below) reads +30.8 ps or more. In T9 the repair ended at +30.0 ps on ``u_stage_1.g_group[6].g_head.u_register.q[25]``, which read +3.3 ps after every net had been routed again, a loss of 26.7 ps.

The worst setup after the ECO is a clock gating check. Hold repair put two buffers between ``cap_in_valid`` and its input buffer ``input133``, whose fan-out reaches the capture chain's activity gate, and that took the gate's enable from +42.6 ps before the ECO to -17.8 ps. T9's ECO did the same (-12.4 ps). The activity gate sits near the clock root (42.7 ps), while the input budget counts from the registers' mean arrival (230.9 ps). The Vt stage's clock-tree swap moves that mean earlier, which met the path in both runs. Nothing changed here: the repair's hold-buffer choice on this input is the same as before.

The Vt stage swapped 287 clock-tree cells and no data cell::

   Vt ECO: before
   worst slack max -17.8
   worst slack min 10.5
   Vt ECO: 287 clock tree cells swapped to a faster Vt
   worst slack max 21.8
   worst slack min 11.9
   Vt ECO: 0 data path cells swapped to SLVT, 0 endpoints under the margin with no swap left

T10's final database holds 34,732 placed cells (T9: 34,829). Sign-off's timing group on it (``signoff run signoff/lane_tile.toml --only timing -j 4``, 8 minutes) passes electrical, parasitics, corners, slack, exceptions, clocks, constrained and sdc::

   setup/func/SS  0.022802 ns (at least 0), cap_in_valid to u_capture_chain.u_activity_gate.u_cell/ENA
   hold/func/FF   0.011929 ns (at least 0), u_config_chain.u_message.q[0]$_DFF_P_/QN to u_stage_1.g_group[7].g_head.u_register.q[19]$_DFF_P_/SI
   SIGNOFF PARTIAL lane_tile (not signed off): 8 passed

Sign-off's routing, drc and lvs checks (``--only routing,drc,lvs -j 4``, 19 minutes) pass on the same database, with 191.1 mm of wire (T9: 191.0 mm).

.. image:: lane_tile_routed_t10.png
   :width: 600

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (every net routed again)
     - T10 (touched nets only)
   * - Threads
     - 6
     - 4
   * - ECO stage, wall clock
     - 101.6 min
     - 83.9 min (extraction session included)
   * - Detailed route, wall clock and CPU
     - 92.9 min, 7 h 23 min
     - 70.7 min, 4 h 24 min
   * - Of it pin access, CPU
     - 21 min
     - 30 min
   * - Router passes 0, 1 and 2, CPU
     - 89, 124 and 107 min
     - 83, 84 and 43 min
   * - Nets routed
     - every signal net (35,059)
     - 614 without wires; 197 kept nets changed
   * - Violations after pass 0, and at the end
     - 10,595, then 0
     - 3,154, then 0
   * - Cells added (scan enable, hold)
     - 363 (54, 309)
     - 266 (54, 212)
   * - ECO's first reading, setup and hold
     - +2.6 ps, +3.5 ps (constraints first, free vias)
     - +2.6 ps, +5.4 ps (sign-off's order)
   * - Repair's last worst endpoint, estimate and routed
     - +30.0 ps, then +3.3 ps
     - +31.8 ps, then +30.9 ps
   * - After the ECO, setup and hold (Vt stage's first reading)
     - -12.4 ps, +13.9 ps
     - -17.8 ps, +10.5 ps
   * - After the Vt stage
     - +15.1 ps, +11.5 ps (3 data cells swapped)
     - +21.8 ps, +11.9 ps (no data cell swapped)
   * - Sign-off, setup at SS and hold at FF
     - +20.1 ps (``pcs_valid``), +11.5 ps
     - +22.8 ps (``cap_in_valid``), +11.9 ps

The stage was seen to fail once. The same stage on a copy of the same input, with the router stopped after its first pass (``DETAILED_ROUTE_END_ITERATION=0``), ended without a database and with make's exit status 2::

   ECO: 614 nets routed, 79 routed nets rerouted, 3154 routing violations left
   [ERROR FLW-0921] ECO: detailed routing left 3154 violations (5_4_eco_drc.rpt).

Cause of the remaining time
---------------------------

Routing only the touched nets saves slack, but less time than the net count suggests. The detailed router's first pass visits every routing window of the layout whether or not a net in it lacks its wires, and each window costs about as much to set up as in a full route: pass 0 took 83 CPU minutes for 614 nets against 89 for every net. Passes 1 and 2 skip windows without markers, but pass 0 left 3,154 markers spread over the tile, mostly shorts, spacing and end-of-line markers on M2 to M4, and those passes may move only the new nets. Only from pass 3 on may the router rip up a kept net, and the count then fell to 17. Two ways to cut the time were not tried: running the router step by step (``detailed_route -single_step_dr``) with one pass that routes the new nets and then only marker-driven passes, which departs from the route stage's schedule, and holding the kept nets as special wiring in a scratch session so that the router sees only the nets to route.

Not run or not checked
----------------------

- Sign-off ran only the timing group and routing, drc and lvs on T10. The other checks (bench, gatesim, mutants, power, ir and the rest) were not run, since the RTL, the placement and the clock tree are T9's.
- The stage's stop on antenna violations (``FLW-0922``) was not seen to fail, since no route of the tile has left one.
- The wall-clock times come from a loaded machine at four threads and do not compare directly with T9's six threads.
- The repair still estimates new nets without wires (``EST-0027``, wire load models), as before.
- T10 is not the tile of record. The tile is to be rebuilt from synthesis with the next RTL change.
