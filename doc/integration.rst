JABLONEC-THP integration notes
==============================

JABLONEC-THP is the transmit precoder hard macro of one 16-lane transmitter row, and the die carries 32 of them. It is one row of sixteen copies of the hardened tile ``lane_tile``, one per lane at the analog lane pitch, with the top region between lanes 7 and 8. The top region holds the register-ring controller, the three SRAMs and the root of the clock trunk. These notes give you what you need to place the block, clock it, supply it and wire it into the chip. The ports, the registers and every ordering rule are in the interface specification, and the structure and its budgets in the specification.

.. include:: integration_tables.rst
   :start-after: .. begin [source]
   :end-before: .. end [source]

Run R16 is ``make signoff`` of commit fb898b9 on the build of run R15 (commit 027e329), continued from the top's ECO stage; its tile is R15's, built from synthesis by that commit's tile flow. R16 is main's build of record. Its design differs from release 1.0's in the ring node (the interface specification, section Write lost), and its layout in the tile's clock tree and the top's hold repair. Both levels read ``SIGNOFF PASS`` at the ordinary bars, every project check passed, and ``signoff/pending`` is empty, so main's design is signed off; R16 is not a release, since it ran with ``--record`` on a build that R15 had begun. Release 1.0 is R13's build of commit 72c7a49 (tag ``v1.0``), which passed every check at the release bars, and the release's views come from that build. The tables are written by ``scripts/integration_tables.py`` from R16's reports (see What was run).

Hand-off views
--------------

``make handoff`` writes these views into ``build/handoff/`` from the routed databases that ``make signoff`` judged, under the names below, and reads each back (JABLONEC-THP hand-off views). None of them is committed: build them from the release's commit.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Files
     - Contents
   * - Layout
     - ``jablonec_thp.gds``
     - the top with the tile's layout in all sixteen copies
   * - Abstract
     - ``jablonec_thp.lef``
     - outline, signal pins with their layers and edges, the supply pins, obstructions up to M7
   * - Netlists
     - ``jablonec_thp.v``, ``jablonec_thp_pg.v``, ``lane_tile.v``, ``lane_tile_pg.v``
     - both levels as routed, without and with power pins
   * - Timing models
     - ``jablonec_thp_slow.lib``, ``jablonec_thp_fast.lib``
     - the whole block at SS and FF, from flat timing with each tile copy's parasitics, with the clock pin's insertion and the timed port arcs
   * - Parasitics
     - ``jablonec_thp_CORNER.spef``, ``lane_tile_CORNER.spef``
     - both levels at each corner that sign-off uses (SS, TT, FF)
   * - Constraints
     - ``jablonec_thp_func.sdc``, ``jablonec_thp_shift.sdc``
     - clocks, port budgets and exceptions of each mode, without the flow's allowances

Every figure that rests on the SRAMs' timing or power is an estimate, because their Liberty is one typical view, read at every corner with a 10% derate each way.

Outline and placement
---------------------

The die is one row with a channel above and below it. Lanes 0 to 7 stand west of the top region and are placed unmirrored (``R0``), and lanes 8 to 15 stand east of it and are mirrored about the vertical axis (``MY``), so every tile's inner edge faces the top region.

.. include:: integration_tables.rst
   :start-after: .. begin [outline]
   :end-before: .. end [outline]

The three SRAMs stand in the top region, with their pins toward its middle.

.. include:: integration_tables.rst
   :start-after: .. begin [srams]
   :end-before: .. end [srams]

Pin map
-------

Each lane's PCS pins stand on the die's north edge directly above its tile, and its DAC pins on the south edge directly below it, so the wires to the PCS and to the lane's analog slice run straight north and south. Symbol ``i`` of lane ``l`` is ``pcs_data[192*l + 2*i +: 2]`` and ``dac_code[576*l + 6*i +: 6]``, and its pins sit above and below the column of the tile that uses that symbol. A PCS symbol takes one pin on M3 (bit 0) and one on M5 (bit 1), and a DAC code alternates M3 (even bits) and M5 (odd bits). ``pcs_valid[l]`` stands on the north edge in the middle of its lane.

Symbol 0 is always at the lane's outer end, away from the top region, and symbol 95 at its inner end. In lanes 0 to 7 the symbols therefore run west to east. In lanes 8 to 15, which are mirrored, they run east to west, and so do the bits of each symbol. The mirroring changes only the physical order, never a port's bit index. Mirror the PCS and the analog row about the row's centre in the same way, because a reversal of a lane's 576 DAC wires needs about 576 tracks where a 12 um channel has about 437.

.. include:: integration_tables.rst
   :start-after: .. begin [lanes]
   :end-before: .. end [lanes]

Every other pin stands on the top region's north edge, 0.48 um apart, with ``clk`` in the middle. The ring's input and the west lanes' enables and scan chains lie west of ``clk``, and the ring's output and the east lanes' east of it.

.. include:: integration_tables.rst
   :start-after: .. begin [top_pins]
   :end-before: .. end [top_pins]

Every signal pin is a rectangle at the die's edge, and no pin stands on the east or west edge.

.. include:: integration_tables.rst
   :start-after: .. begin [pin_shapes]
   :end-before: .. end [pin_shapes]

Clocks
------

``clk`` enters on M5 at the middle of the top region's north edge. A balanced trunk in the north channel carries it to the sixteen tiles' clock pins through the same number of buffers, and taps it for the top's own registers (the specification, section Clocking). ``ring_clk`` enters beside it and feeds a small tree in the top region. In shift mode both clocks run at 200 MHz through the same trees.

Flat timing times the whole block at once, with each tile copy's own netlist and parasitics. The table gives, for each tile and for the top's own registers and SRAMs, the least and the most late arrival of ``clk`` at a register's clock pin. Each arrival counts from the ``clk`` pin and includes the driver that the constraints assume there (a ``BUFx4``). Shift mode holds ``scan_en`` high but changes no clock path, so its figures equal the functional mode's.

.. include:: integration_tables.rst
   :start-after: .. begin [insertion]
   :end-before: .. end [insertion]

The specification's limits are 595 ps of insertion and 100 ps of skew over every register of the block, in every mode. In R16 lanes 10 and 11 arrive last, about 5 ps after lanes 12 to 15 (R14: 6.5 ps, where the router had put signal wires beside the trunk's spans to them; R16's cause was not read).

.. include:: integration_tables.rst
   :start-after: .. begin [flat]
   :end-before: .. end [flat]

Port budgets
------------

The analog row and the PCS balance their clocks to this block, so every port budget counts from one clock edge for the whole block, the edge as it reaches the block's registers on average. The constraints name that edge by a reference register, the one whose arrival (midway between its early and late arrival) lies nearest the mean over all registers. An input delay counts from that register's late arrival for setup and from its early arrival for hold, and an output delay likewise. Balance the PCS's launching registers and the analog row's capturing registers to that arrival, not to the ``clk`` pin and not to each tile's own arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``pcs_data``, ``pcs_valid``
     - ``clk``
     - input, at most 361 ps after the reference edge
     - input, 2.0 ns
   * - ``lane_enable``
     - ``clk``
     - input, at most 452 ps
     - input, 2.0 ns
   * - ``dac_code``
     - ``clk``
     - output, 452 ps before the next reference edge
     - output, 2.0 ns
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - ``ring_clk``
     - input, at most 3.6 ns
     - input, 2.0 ns
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - ``ring_clk``
     - output, 3.6 ns
     - output, 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 9 ``ring_clk``
     - no budget, each path bounded to one core period without a hold check
     - 2.0 ns each way
   * - ``scan_en``
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - wire to the reset synchronizer bounded to 903 ps, no removal check
     - as in functional mode

Every minimum port delay is 0, so an input may change as early as the reference edge, and the block holds each output until that edge. The constraints drive every input with a ``BUFx4`` and load every output with 5 fF. The specification derives these budgets in its section Timing budgets.

The table gives the reference register's arrival in flat timing. Sign-off of the top level alone, with the tiles as timing models, counts the same budgets from a register near the mean arrival at the top's own registers, and the last column gives that mean. The two edges differ, so the two analyses read different slacks on the same port paths (see What was run).

.. include:: integration_tables.rst
   :start-after: .. begin [reference]
   :end-before: .. end [reference]

The port registers of all tiles must lie within 45 ps (5% of the period) of their mean arrival. The project's clock tree report, which adds each tile's own arrivals to the top's, reads them as follows.

.. include:: integration_tables.rst
   :start-after: .. begin [port_spread]
   :end-before: .. end [port_spread]

R16 reads 22.7 ps at SS, at lane 12's first FFE stage, whose group 6 head registers come early. R14 missed the limit at 45.7 ps, 40.9 ps of it inside the tile, where the tree builder had hung the clock gates of the late head groups behind a shared delay buffer; the tile's clock-tree stage now moves such gates ahead of the buffer (the specification, section Clocking).

Resets
------

You can assert each reset at any time. The pin clears its synchronizer asynchronously, and the block releases the reset to its logic on its own clock, so you need not align the release with either clock. Hold each reset low for at least its minimum length, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core (``clk``)
     - 3 ``ring_clk`` periods (24 ns, 27 ``clk`` cycles)
   * - ``ring_rst_n``
     - register ring (``ring_clk``)
     - 4 ``ring_clk`` periods (32 ns)

A core reset alone leaves the ring live, so frames pass and accesses to core registers answer error. A ring reset alone leaves the lanes running, but the block forwards nothing while its ring side is in reset, so the ring is cut for every block after it until the reset ends. The interface specification, section Clocks and resets, gives what each reset does at the ports and when they take transfers again. The specification, section Resets, derives the lengths.

Register ring
-------------

The register ring joins the 32 blocks of the die in one loop with the ring controller. Connect ``ring_out_*`` of each block to ``ring_in_*`` of the next, and bring ``ring_clk`` (125 MHz, asynchronous to ``clk``) to every block. ``ring_in_*`` stands west of ``clk`` on the top region's north edge and ``ring_out_*`` east of it.

The blocks need no identifier pins. Every block decrements the hop count of every header that it forwards, modulo 32, and takes a frame that arrives with hop count 0. The controller therefore sends hop count 0 to reach the first block after it, 1 for the second, and so on. A taken frame leaves with hop count 31, which no other block of a 32-block ring sees as 0.

A frame is four beats in consecutive ``ring_clk`` cycles, a header marked by ``ring_in_first``, an address and two data words. Each block forwards every beat exactly two ``ring_clk`` cycles after it arrived, so each block sees a frame two ``ring_clk`` cycles after the block before it, and the 32 blocks of the ring add 64 cycles to its round trip. Accesses to one block whose headers are at least 16 ``ring_clk`` cycles apart never come back busy. The interface specification gives the frame and its status in sections Beats and frames and Status of a taken frame, the access spacing in section Spacing, and in section Write lost the writes that a core reset can cut and the write-lost flag that every ring reset sets, power-up included.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are M9 straps across the die's height. Connect your grid to every strap. M8 and M9 carry only power in the block, and its signals stay on M7 and below.

.. include:: integration_tables.rst
   :start-after: .. begin [supply_pins]
   :end-before: .. end [supply_pins]

The top's grid has M1 and M2 rails under the cells of the channels and the top region, M5 straps, M6 straps that cross the tiles' M5 straps and drop vias onto them, and M7 and M8 straps that gather the current into the M9 pins. Each tile's supply pins are its own M5 straps, and nothing of the tile's grid lies above M5. The table counts the top's own straps in the routed database.

.. include:: integration_tables.rst
   :start-after: .. begin [grid]
   :end-before: .. end [grid]

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The tile has 1% and the top 2% (the specification, section Power). The table gives sign-off's figures at each level and their sum.

.. include:: integration_tables.rst
   :start-after: .. begin [ir]
   :end-before: .. end [ir]

These drops are estimates. Each SRAM counts at 4 mW, as the specification's section Power sets, since its Liberty is a typical-only model. Sign-off takes the power of its own workload run averaged over the whole run, with each tile at its own run's average. That average is about half the block's standard-cell power at full load (next section), so the drop at full load is larger than the table's, and it has not been computed. The analysis is static, at the typical supply of 0.7 V.

Power report
------------

Standard-cell power is measured on the routed netlists of both levels, timed flat with each tile copy's parasitics, at the typical corner (TT, 0.7 V, 25 C), with the activity of the testbench's workload run. The shares count standard cells only. The SRAMs' power comes from their typical-only Liberty and is given apart.

.. include:: integration_tables.rst
   :start-after: .. begin [power]
   :end-before: .. end [power]

The workload loads coefficients into all 16 lanes through the ring and then runs three windows of 2,000 ``clk`` cycles, each starting 10 cycles after the lane enables change. At full load every lane is enabled and every cycle is valid. With eight lanes, lanes 8 to 15 are disabled and their PCS buses keep toggling. At idle every lane is disabled while both clocks and the ring run. The PCS symbols are random in every cycle and every lane, and the ring carries the bench's frames for other blocks (a new frame starts in 30% of the ring cycles in which the ring is free) and one ``STATUS`` read in each window. Each window's activity is recorded in a simulation of its own on the routed netlists (Verilator, without cell delays, so glitch power is left out), given to every leaf pin from its net, and read by OpenSTA.

.. include:: integration_tables.rst
   :start-after: .. begin [windows]
   :end-before: .. end [windows]

The gated-flop share is counted on the routed netlists. A flop counts as gated when its clock pin, traced back through buffers and inverters, reaches the output of a clock gate whose enable is not tied high. Latches and clock gates are not counted as flops. The block's share counts the tile's flops sixteen times and adds the top's own. The specification keeps the tile's enable, reset and valid registers ungated, so that a disabled lane can be enabled again.

.. include:: integration_tables.rst
   :start-after: .. begin [gated]
   :end-before: .. end [gated]

What was run
------------

``make handoff`` ran on R16's build (21 minutes), as on R13's build for the release, and its own check passed all 13 parts on both: it reads every view back, the LEF pins against the routed database, each Liberty in OpenSTA timing every budgeted port against its budget, the GDS top cell and outline, the parasitics and the netlists with the constraints. The check does not compare the views' figures with these notes. Every figure here comes from the routed databases and from the reports that ``make signoff`` wrote on the same build.

.. include:: integration_tables.rst
   :start-after: .. begin [verdicts]
   :end-before: .. end [verdicts]

The installed ``signoff`` command judged each level as follows.

.. include:: integration_tables.rst
   :start-after: .. begin [signoff]
   :end-before: .. end [signoff]

What stands in ``signoff/pending``, each with its figure:

.. include:: integration_tables.rst
   :start-after: .. begin [misses]
   :end-before: .. end [misses]

The README, section Open items, lists the known weaknesses. These concern you most:

- Flat timing counts the port budgets from the whole block's reference register, and sign-off of the top counts them from the top's own registers, so the two read different slacks on the same port: about 15 ps less hold flat on inputs that end at the top's registers. The top's ECO stage allows 20 ps for it. In R16 flat timing reads ``pcs_valid`` at +76.5 ps of setup at SS and +20.8 ps of hold at FF, ``lane_enable`` hold at +16.2 ps, and in shift mode ``scan_in[8]`` hold at +1.9 ps at FF, the narrowest input.
- The clock insertion has 16.8 ps to spare at SS (578.2 ps against 595), and routing beside the trunk or a tile whose tree is rebuilt can move it. In R16 lanes 10 and 11 arrive last (see Clocks). The tile's tree builder balances its two levels of clock gates coarsely: R15's tile spans 171.3 to 241.4 ps from its clock pin at SS.
- The IR drop at full load has not been computed (see Power).
- The SRAMs' timing and power rest on their typical-only Liberty, so every figure that involves them is an estimate.
- The timing models leave out the on-chip variation derate and clock uncertainty, and the shift mode has no model (JABLONEC-THP hand-off views, section Timing models).
