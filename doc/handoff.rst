JABLONEC-THP hand-off views
===========================

You take the block as the views below. ``make handoff`` writes them into ``build/handoff/`` from the databases that ``make signoff`` judged: the routed tile and top, their GDS, and the netlists and parasitics that flat timing read. It then reads every view back with the project's own check and fails when any part of the check fails. Run it after ``make signoff`` in the same build. No view is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff/``
     - How it is made
     - How the check reads it back
   * - GDS
     - ``gds/jablonec_thp.gds``
     - The top's GDS as sign-off judged it, copied by ``scripts/handoff_gds.py`` once it has seen the tile's own layout in the ``lane_tile`` cell, which all sixteen copies place
     - Top cell and outline against the routed database, the sixteen tile copies at their routed places, no empty cell but the SRAMs
   * - Abstract
     - ``lef/jablonec_thp.lef``
     - ``scripts/handoff_abstract.tcl`` runs ``write_abstract_lef -bloat_occupied_layers`` on the routed top, in a session that makes the M8 straps pins and takes every M8 and M9 shape out of the obstructions, and never writes the database
     - Every signal pin's direction, layer and shape, the size, ``VDD`` and ``VSS`` on the M8 and M9 straps, obstructions on M1 to M7 and none above
   * - Netlists
     - ``netlist/jablonec_thp.v``, ``netlist/lane_tile.v``, and ``_pg.v`` of each
     - ``scripts/handoff_netlist.tcl`` runs ``write_verilog`` on each routed database. Without power pins it leaves out taps, fill and decap, which have no signal pin. With power pins (``-include_pwr_gnd``) it keeps every cell
     - Linked against the kit's cells (and, at the top, the tile's and SRAMs' views), with as many instances as the routed database
   * - Timing models
     - ``liberty/jablonec_thp_slow.lib`` (SS), ``liberty/jablonec_thp_fast.lib`` (FF)
     - ``scripts/handoff_timing.py liberty`` runs ``write_timing_model`` in OpenSTA on the flat block (the top's netlist with the tile's in all sixteen copies and every copy's parasitics), one corner a session
     - Read into OpenSTA around a wrapper with every port, each budgeted port group timed against its budget, the FF model's DAC outputs earlier than the SS model's
   * - Parasitics
     - ``spef/jablonec_thp_SS.spef`` and ``_TT``, ``_FF``, the same for ``lane_tile``
     - The extraction of ``scripts/analysis_views.tcl``, with the platform's rules as sign-off extracts. The kit has one set of rules, so one extraction serves all three corners
     - The three corners' files equal, and read onto their netlist
   * - Constraints
     - ``sdc/jablonec_thp_func.sdc``, ``sdc/jablonec_thp_shift.sdc``
     - ``scripts/handoff_timing.py sdc`` writes the mode's committed constraints with each clock's reference register named (see Constraints)
     - Read onto the top's netlist, defining ``clk`` and ``ring_clk``

Each view has its own stamp, so a second ``make handoff`` redoes only the views whose inputs changed, and always runs the check. The timing models and the constraints read the analysis views (``build/analysis/views/routed``). ``make analysis-views`` records the hashes of the databases it read, and the hand-off writes the analysis views again when those differ from the judged databases.

The figures below come from the build of run R16 (commit fb898b9, the tile of run R15), which is not a release. The release 1.0 views are those of R13's build (commit 72c7a49, tag ``v1.0``), made by the same scripts. On R16's build, ``make handoff`` took 21 minutes on two threads (02:38 to 02:59 UTC), beside R16's tile sign-off run, power report and flat timing, with the analysis views that ``make signoff`` wrote, and its check passed all 13 parts. On R14's build it took 23 minutes in the same way. On R13's build it took 27 minutes in the same way. On the build of runs R11 and T9, ``make handoff`` took 34.4 minutes on two threads from an empty ``build/handoff/``, with the analysis views written again (about 2 minutes, both extractions and the flat join). With the analysis views of the same databases reused, as after ``make signoff``, an earlier run took 32.5 minutes. A second ``make handoff`` with nothing changed runs only the check (3.0 minutes). Other sessions loaded the machine during these runs. On R11's build the views took:

.. list-table::
   :header-rows: 1

   * - View
     - Time
     - Size
   * - GDS
     - 9 s
     - 103 MB
   * - Abstract
     - 13 s
     - 1.9 MB
   * - Netlists (four files)
     - 7 s
     - 3.1 and 17.0 MB (top), 4.0 and 7.5 MB (tile)
   * - Parasitics (six files)
     - 2 s
     - 30.3 MB (top) and 53.7 MB (tile) each
   * - Constraints (two sessions side by side)
     - 1.0 min, 1.3 GB
     - 4.8 and 4.0 kB
   * - Timing model, SS
     - 14.0 min, 5.1 GB
     - 11.9 MB
   * - Timing model, FF
     - 14.6 min, 5.2 GB
     - 11.8 MB
   * - Check
     - 2.6 min
     -

Most of a model's session is the flat parasitics (4 to 5 minutes to read 2 GB) and ``write_timing_model`` itself (about 10 minutes). The two models run one after the other by default. ``make handoff HANDOFF_PARALLEL_MODELS=1`` runs them side by side on four threads and about 11 GB, which has not been run.

Timing models
-------------

Each model is written in a session that reads only its corner's cells, because with several corners loaded the fast model gets the slow clock-to-output delays. The session reads the functional mode's hand-off constraints without ``set_driving_cell``, which ``write_timing_model`` would count into every arc, and with the clock gates' arcs as flat timing reads them. The model holds:

- a setup and a hold check against ``clk`` or ``ring_clk`` at every input that the functional constraints time, and a clock-to-output arc at every such output, with a delay table on the output load;
- the insertion of each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (``clk`` rising 448.0 to 540.0 ps at SS and 325.2 to 396.9 ps at FF on R16, without derates; R14: 447.9 to 543.8 and 325.0 to 384.7 ps), over every clock pin that OpenSTA counts as a register's, the SRAMs' among them;
- a header comment with the corner, how the model was made, the mean register arrival that the port budgets count from, and the SRAMs.

Every arc counts from the clock pin and holds the block's insertion, so time the model with propagated clocks. OpenSTA takes the insertion out of the arcs of a model read with ideal clocks.

What a Liberty model can't express, and you must allow for at the top level:

- On-chip variation. ``write_timing_model`` sets the derates aside, so the arcs are underated. Apply your 5% on the model's arcs and allow for the difference between derating an arc and derating each cell and wire inside it.
- Clock uncertainty, which the arcs leave out as a library's arcs do.
- The spread of the registers behind one port. A check arc holds the worst register, and a clock-to-output arc the latest (the slow side) at its corner only, so the FF model's clock-to-output is its latest FF path, not its earliest.
- The shift mode. The models hold the functional mode, in which ``scan_en`` is held at 0 and has no arc. The scan inputs and the resets appear as setup arcs against ``clk``, which do not carry the bound's ``-ignore_clock_latency``.

On R16 the SS model times ``pcs_valid`` with at least 130.4 ps of setup slack (``pcs_valid[13]``) and flat timing reads +76.4 ps on that bus (R15's flat timing, the same layout up to the top's ECO stage); the difference has the two causes that R11 showed in full. On R11 the SS model times ``pcs_valid[10]`` against its 361 ps budget with 92.6 ps of setup slack, where flat timing of the same layout reads -0.5 ps on the same port. About 40 ps of the difference is the 5% derate that the model leaves out (the flat path's 382 ps of data and 447 ps of capture clock). The other 54 ps is where the budget counts from. Flat timing counts a late input delay from its reference register's late arrival, 557.9 ps at SS, while the check counts it from the mean arrival of the top's registers, 503.9 ps. Use the models for the block's place in the top's timing, and take port-budget slack from flat timing and sign-off.

The SRAMs' Liberty is one typical view, which the models read at both corners. No port arc passes through an SRAM on R13, R14 or R16 (the session traces each input's fan-out and each output's fan-in), and the header says so. The SRAMs' clock pins count among the clock tree paths' pins with their typical pin loads, so the insertion figures rest on that view to that extent. Which pin sets each extreme was not looked at.

Constraints
-----------

The committed constraints count port budgets from ``at_mean_arrival``, a procedure of the sign-off tool that names the register nearest the mean clock arrival. The hand-off constraints name that register instead, so that they read in any timer. ``scripts/handoff_sdc.tcl`` reads the routed top as sign-off does (the tiles by their views, the parasitics at SS and FF) and replaces each call by the words that it returned. The header of each file gives the registers and the mean arrivals. On R16 both modes count ``clk`` from ``u_loader.message_word[54]$_DFF_P_/CLK`` (mean 518.0 ps at SS and 369.8 ps at FF) and ``ring_clk`` from ``u_crossing.ring_node.result_data[15]$_DFFE_PP_/CLK`` (75.5 and 47.3 ps); R14's named ``u_crossing.crossing_core.response_data[54]$_DFFE_PP_/CLK`` (517.2 and 369.6 ps) and ``u_crossing.ring_node.request_address[1]$_DFFE_PP_/CLK`` (75.8 and 47.5 ps). The release 1.0 constraints (R13) name ``u_message.cfg_word[45]$_SDFF_PN0_/CLK`` (504.6 and 360.9 ps) and ``u_crossing.ring_node.result_data[33]$_DFFE_PP_/CLK`` (75.9 and 47.3 ps), so take the registers from the header of the files you receive. Sign-off reads one corner a session and takes the register nearest that corner's mean, which can be another one. The hand-off constraints keep the functional and shift constraints as committed otherwise, with their clocks, uncertainties, derates, case analysis, port budgets, driving cell, load and exceptions, and none of the flow's allowances (the flow's own constraints and the tile-view allowance are not part of the hand-off).

Abstract
--------

The abstract's pins on R16 lie as follows, as on R13 and R14 (the check matched all 12,413 signal pins of R16 in layer and shape).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``pcs_data``, ``pcs_valid``
     - north
     - half on M3 and half on M5 (``pcs_valid`` on M3)
   * - ``dac_code``
     - south
     - half on M3 and half on M5
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``lane_enable``, ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - north, over the top region
     - M5
   * - ``VDD``, ``VSS``
     - the whole block
     - 8 M8 straps and 102 M9 straps each

The obstructions cover the whole block on M1 to M7, as in the tile's abstract, and leave M8 and M9 to the power pins. The abstract carries no antenna figures.

The check
---------

``scripts/handoff_check.py`` runs after the views and fails on any missing or empty file, on any error or warning that a reader gives about a view, and on any line of its own inputs that it can't parse. Warnings about the kit's own files are listed in the script with their reason and pass. Its parts are the inventory, the abstract against the routed database, the GDS, the parasitics, a readback of each netlist (the top's with the parasitics and each mode's constraints), each model's timing, and the order of the two corners. It writes ``check/summary.txt`` with one verdict a part.

``make handoff-check-bad`` runs the same check on a copy of the views with four faults: ``pcs_data[0]`` moved by one M3 pitch in the abstract, a line that is no Liberty in the SS model, the tile's GDS in place of the block's, and the tile's TT parasitics missing. The target must fail, naming each fault. On R11 it failed as follows (log paths left out), while the check of ``make handoff`` on the same views passed all 13 parts:

::

    check: FAIL inventory: 15 of 16 views present, missing or empty: spef/lane_tile_TT.spef
    check: FAIL lef: pin pcs_data[0]: [('M3', 5724, 83770, 5742, 83970)] in the abstract, [('M3', 5688, 83770, 5706, 83970)] routed
    check: FAIL gds: top cells ['lane_tile'], routed block jablonec_thp
    check: FAIL spef lane_tile: not run: a corner's parasitics are missing
    check: FAIL liberty slow: Error: 164 .../handoff_bad/liberty/jablonec_thp_slow.lib line 118, syntax error
    check: FAIL corners: not run: a model's dac_code timing is missing
    check: FAIL 6 of 13 parts (inventory, lef, gds, spef lane_tile, liberty slow, corners) in 3.1 min

The check does not judge timing. The models' slacks show that every budgeted port is timed through the model, and sign-off and flat timing judge the block. It does not compare the netlists' connectivity with the routed database beyond the instance count, nor the GDS's shapes beyond the tile cell and the outline, and it does not run DRC or LVS on the views.

What is open
------------

- The GDS's SRAM cells ``fakeram7_128x64`` and ``fakeram_256x64`` are empty, because the kit ships no layout for its SRAMs. You must merge the SRAMs' layout before tape-out.
- The timing models leave out on-chip variation and clock uncertainty, and the shift mode has no model (see Timing models).
- The abstract has no antenna figures, since ``write_abstract_lef`` writes none.
- R16's build is signed off at the ordinary bars but is not a release, so its views are not a release's; the release 1.0 views come from R13's build.
