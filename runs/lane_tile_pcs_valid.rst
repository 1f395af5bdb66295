Lane tile with pcs_valid out of the target select (run T11)
===========================================================

T11 is the tile built from synthesis with the RTL change of commit e812e08 and the flow of issue 15's closure work: the block target of stage 1 is selected on the pending apply alone, so ``pcs_valid`` ends in the registers of ``u_apply`` and ``u_control`` at the port instead of the eight target copies of ``u_stage_1``. The reason is flat timing of run R11 with T9, which missed setup at SS by 0.5 ps on ``pcs_valid[10]`` and ``[11]`` into those copies (the run record Top routed to GDS, section Run R11). The tile was built in a second checkout from the same files as main, with the back end on 14 threads.

Synthesis and floorplan
-----------------------

The new netlist has 30,232 cells (T9: 30,729), 55.7 um2 less cell area, because the select no longer needs ``accept``. The floorplan script alone would have sized the core one row lower (119.880 x 59.940 um) and moved every pin of the block, so the core is now fixed at the 223 rows of 2230 sites that RTL freeze gave (the specification, section Sizes)::

   Tile sizing: the netlist alone asks for 222 rows, a core of 119.880 x 59.940 um
   Tile sizing: core 120.420 x 60.210 um (7250.5 um2), utilization 57.4%, die 0.000 0.000 122.580 62.370
   PASS utilization: 57.1% of the core (cells and taps), target 58.0% within 1.0

ECO stage
---------

The ECO stage's incremental route (run T10) stopped on T11's repair. The repair buffered the scan enable (52 buffers) and added 299 hold buffers, and the detailed router, keeping the wires of 33,748 unchanged nets, ended its third pass with::

   [ERROR DRT-1231] Pin u_prefix.u_stage_3.g_group\[5\].g_head.u_register.q\[7\]$_DFF_P_/SI does not have access point

The cause was not found. The stage now runs again with ``ECO_ROUTE_ALL=1`` when the incremental route fails, routing every signal net as before T10, and that run ended with no violation. The repair's own figures, flow constraints::

   ECO: before                  setup -0.2 ps, hold +7.7 ps
   Vt ECO: before               setup -16.2 ps, hold +14.1 ps
   Vt ECO: after                setup +17.0 ps, hold +12.4 ps (290 clock tree cells, 5 data cells swapped)

Times
-----

The machine carried two to three other runs at the same time (load 12 to 30 on 15 cores), so these times are long. The detailed route used 4.6 of its 14 threads on average.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (6 threads)
     - 4 min
   * - Floorplan, placement and gate (6 threads)
     - 22 min
   * - Clock tree (14 threads)
     - 3 min
   * - Global route
     - 12 min
   * - Detailed route
     - 95 min
   * - ECO: extraction and the failed incremental route
     - 20 min
   * - ECO: every net routed again
     - about 32 min
   * - Vt stage
     - 6.5 min
   * - Final stage
     - 4.5 min

Sign-off
--------

``signoff run signoff/lane_tile.toml -j 8 --record`` on T11 (files of commit ab9e33b) ends in ``SIGNOFF PASS lane_tile`` with 26 checks passed. The lock was not compared, because that checkout has no locked files beside it (``signoff run --only lock`` passes on main). The run wrote the tile's rows of ``runs/signoff.csv``. Excerpt (``runs/t11_signoff_excerpt.txt``)::

   setup_slack_ns=0.016979 hold_slack_ns=0.012629 power_mw=9.9883 synth_cells=30232
   die_area_um2=7645.3 core_area_um2=7250.5 cell_area_um2=4428.9
   PASS  mutants      all 30 of 30 caught, control 20 of 20 caught
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS lane_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Against T9 (setup +20.1 ps, hold +11.5 ps, 9.99 mW), setup is 3.1 ps lower, on an FFE stage-6 path that the remapped netlist made deeper. The tile bench catches every mutant of the draw, where T9 left five survivors.

``pcs_valid`` read on sign-off's own sessions of T11 (the project's probe adds one ``report_checks -from`` to them), against T9:

.. list-table::
   :header-rows: 1

   * - Path
     - T9
     - T11
   * - ``pcs_valid``, setup at SS
     - +20.1 ps (a target copy of ``u_stage_1``)
     - +113.6 ps (``u_apply.pending``)
   * - ``pcs_valid``, hold at FF
     - +31.2 ps (``u_control.valid[1]``)
     - +23.4 ps (``u_control.valid[1]``)
   * - ``pcs_data``, hold at FF
     - +17.0 ps
     - +20.9 ps

The block's flat figures on ``pcs_valid`` need a top built around T11, which this session did not reach.

.. image:: lane_tile_routed_t11.png
   :width: 60%
