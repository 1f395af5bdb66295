JABLONEC-THP specification
==========================

JABLONEC-THP is the transmit precoder of one 16-lane transmitter row of a 102.4T switch. Each lane takes 96 PAM4 symbols per cycle from the PCS, precodes them with a modulo-4 Tomlinson-Harashima precoder aimed at a per-lane one-tap integer target, shapes them with a three-tap FFE (``FFE_TAPS`` = 3, see below) that has its own coefficients for each of the four sub-DAC phases, and drives 96 six-bit DAC codes per cycle into the lane's analog slice. The block runs at 1.107 GHz (903 ps) on ASAP7 and is delivered as one hard macro, of which the die carries 32.

The block has two levels. Sixteen copies of the hardened tile ``lane_tile`` each carry one lane's datapath. The top, ``jablonec_thp``, places the tiles in one row and holds the register-ring controller and its crossing, the coefficient store, the capture buffer, lane enables and gating control, the reset synchronizers and the clock trunk.

What you see at the ports and registers, with every ordering rule, is given in the interface specification. This document gives the structure, the floorplan, the clocking and the budgets that the implementation follows.

Datapath
--------

Each tile is a seven-stage pipeline, so the lane latency ``L`` is 7 cycles in every lane, within the limit of 11.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds
   * - 1
     - ``pcs_data`` and ``pcs_valid`` (port register)
   * - 2
     - first four levels of the prefix of ``A``, with the block's ``t``
   * - 3
     - ``A[i]`` for all 96 symbols, with ``t``
   * - 4
     - precoded levels (a sign bit and a magnitude-is-3 bit each), and ``p_prev`` as the recursion register
   * - 5
     - the block one behind
   * - 6
     - ``floor((y + 2) / 4)``, 9 bits a symbol, with the last ``FFE_TAPS - 2`` levels of the block before
   * - 7
     - ``dac_code`` after round and clip (port register, with the mid-scale load)

Within a block the precoder is a chain of 96 affine maps over the integers modulo 4, ``p -> a[n] - t*p``. The pipeline computes it as a parallel prefix, ``p[i] = (A[i] + M[i] * p_prev) mod 4`` with ``M[i] = (-t)^(i+1) mod 4``, so the only loop is the one-cycle recursion from the ``p_prev`` register through the fan-out to all 96 symbols and back from ``p[95]``. Stage 2 holds the up-sweep and stage 3 the down-sweep of a Brent-Kung prefix. Each group of 12 symbols keeps its own copy of the block's ``t`` and of ``p_prev``, so that no register drives all 96 symbols. The FFE runs one block behind the precoder, because the pre-cursor of symbol 95 is symbol 0 of the next block. The rounding offset of +2 is folded into the sum's bias, so stage 6 holds the rounded value and stage 7 only clips it. Each FFE term is a select of ``c`` or ``3c``, precomputed when the coefficients load, and a conditional negate whose +1 goes into the adder's carry-in.

``FFE_TAPS`` is 3. The plan started at 4 and allowed 3 to 5 once trial synthesis was in, with the value chosen to bring the tile nearest its estimate of 24,000 cells. The tile synthesized to 35,514 cells at 4 taps, 30,843 at 3 and 42,878 at 5 (flow synthesis, before placement), so 3 taps is nearest. Throughput does not depend on the choice. The run table records the runs that decided it. The locked ``cells`` limits (48,000 for the tile and 20,000 for the top) are ceilings on the synthesized size at twice each level's estimate, because synthesis settings alone move the count by about half, and are not estimates. Against the estimate of 24,000, the tile measures 30,729 synthesized cells at ``FFE_TAPS = 3``, the lowest value allowed (sign-off's size check, tile run T9), and the top 4,274 against its 10,000 (run R11).

Coefficients
~~~~~~~~~~~~

The tile holds a shadow set and an active set of the four phase words. The top's loader writes the shadow set and then sends an apply, which tags one block. That block carries the new ``t`` through stages 1 to 4, and the active FFE set loads from the shadow set as it enters stage 5. Exactly one block boundary therefore separates the old set from the new one in both the precoder and the FFE. A block that is tagged and then dropped by a disable leaves the active set unchanged, and the apply tags the first valid block after re-enable, unless the loader has begun a newer commit. The loader begins each commit with a cancel message at least five cycles before its first shadow word. A tagged block reaches stage 5 within four cycles, so the shadow set under a tagged block never changes.

Stage 1 takes each block's ``t`` from the apply logic. While an apply is pending, that is the shadow set's ``t``, and otherwise the entry target, which is the ``t`` of the last tagged block, the active set's after a disable dropped a tagged block, or 0 after a reset. The choice depends on the pending apply alone and not on ``pcs_valid``. An accepted block that meets a pending apply is the tagged block and carries the shadow ``t``, as it must. A bubble can carry the shadow ``t`` into stage 1 while an apply waits, and no output depends on it, because stage 2 takes a block from stage 1 only when its valid bit is set, or under reset, which clears every valid bit. ``pcs_valid`` therefore reaches only the lane's first valid bit and the apply's tag, pending, re-tag and entry-target registers, all at the port, and not the eight target copies of stage 1 (section Timing budgets).

Lane enable and gating
~~~~~~~~~~~~~~~~~~~~~~

A lane is active when its ``lane_enable`` pin and its bit of ``LANE_MASK`` are both set. The top registers the product, and the tile registers it again. A disabled lane's input register and pipeline are clock-gated, so the toggling PCS bus reaches only the input register's D pins. On a disable the output register loads mid-scale once and the lane is then gated. In the first enabled cycle the valid bits, ``p_prev`` and the FFE history clear with the gates open.

Every datapath flop of the tile sits behind exactly two levels of clock gates. Level 1 is the lane gate, the load gate of the coefficient registers, or the activity gate of a chain. Level 2 is one gate for each pipeline stage and symbol group, for each coefficient phase, or for each chain register, placed with its group. The tile's enable, reset and valid registers stay ungated, so that a disabled lane can be enabled again. The tile's reset is ORed into every gate's enable, so a reset reaches every gated flop even in a disabled lane. ``scan_en`` drives every gate's test enable, so shift clocks every flop.

Top-level control
-----------------

The register ring carries 32-bit beats at 125 MHz, four beats to a frame, with a fixed pass-through latency of two beats. Ring accesses reach the core domain through one four-phase request and acknowledge handshake, with each direction through a two-flop synchronizer. The command is held in ring-domain registers while the request is high, and the response in core-domain registers while the acknowledge is high. A core-in-reset flag crosses into the ring domain through a synchronizer that resets to "in reset".

The coefficient store is one ``fakeram7_128x64`` at address ``{set, lane, phase}``. Its one port is shared by the ring and the loader, and the loader has priority. A commit copies the lane's four staged words into the active set and sends them to the tile, and leaves the staged set unchanged.

The capture buffer is two ``fakeram_256x64``. Each holds eight symbols of the selected 16-symbol window with their codes, for 256 cycles. The selected tile sends the window's symbols from stage 1 and its codes from stage 7 on the capture chain, and the top delays the symbols by ``L - 1 = 6`` cycles so that each meets its code. Writing starts 32 cycles after the arm. That covers the configuration chain to the farthest tile (9 cycles with the top's register), the capture chain back (8 cycles), the symbol delay (6 cycles) and the top's own registers, so the first entry already pairs the selected lane's symbols with their own codes.

The configuration chain (``cfg_``, 73 bits) runs outward from the top region to both row ends and the capture chain (``cap_``, 129 bits) runs inward, one register per tile. Each tile takes the messages for its ``lane_id``, a port tied at the top.

Resets
------

Each reset is asserted asynchronously at its pin. Its synchronizer has two flops cleared asynchronously by the pin, followed by two plain flops, so that both the assertion and the release reach the domain's logic on a clock edge. A reset that fell just before an edge can therefore never launch a half-reset command. Every other flop has a synchronous reset or none (the datapath), so every flop but the synchronizers' first two stages can be a scan flop.

The minimum lengths follow from what each reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Path it must clear
     - Minimum length
   * - ``rst_n``
     - four synchronizer stages, the top's tile-reset register and the tile's own reset register (6 ``clk`` cycles) reach every tile, and one reset cycle clears each lane. The core-in-reset flag must be seen by the ring side's two-flop synchronizer under any phase of ``ring_clk``, which needs the flag high for more than two ``ring_clk`` periods.
     - 3 ``ring_clk`` periods (24 ns, 27 ``clk`` cycles)
   * - ``ring_rst_n``
     - four synchronizer stages (4 ``ring_clk`` cycles). The dropped request must reach the core through its synchronizer (3 ``clk`` cycles) and the core's acknowledge must return to zero before the ring side leaves reset.
     - 4 ``ring_clk`` periods (32 ns)

A core reset alone resets the lanes, the loader, the capture buffer's control, ``LANE_MASK`` and the core side of the crossing. The ring stays live, answers accesses to core registers with error and abandons an access that the core had not taken. A ring reset alone drops the frames inside the block and the crossing's request, while the lanes keep running exactly. No port accepts a transfer while the logic behind it is in reset. The interface specification, section Clocks and resets, gives the outcome at the ports.

Floorplan
---------

The die is one row. Tiles 0 to 7 sit west of the top region and tiles 8 to 15 east of it. Western tiles are placed R0 and eastern tiles MY, so every tile's inner (east) edge faces the top region and the chains pass straight across the channels. The eastern half is a mirror image of the western half, and so are the analog row and the PCS, because a 576-wire reversal needs about 576 tracks where a 12 um channel has about 437. Each tile takes its PCS symbols on its north edge and drives its DAC codes from its south edge, with the pins in symbol order above and below the columns that use them, so data flows straight south.

Sizes
~~~~~

The tile's outline follows from its synthesized cell area at 58% utilization and a 2:1 aspect (width twice the height). The floorplan script computes it from the netlist. At the estimate of 24,000 cells (about 3,200 um2 of cells):

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure at the estimate
   * - Tile core
     - cell area / 0.58, width = 2 x height
     - about 5,500 um2, 105 x 52 um
   * - Lane pitch
     - tile width + one channel of 12 um
     - about 117 um
   * - Top region
     - three SRAMs side by side (3 x 16.72 um) with their pins toward the logic, and the control logic
     - about 75 um wide
   * - Row length
     - 16 tiles + 16 channels + top region
     - about 1.95 mm
   * - Die height
     - tile height + north and south channels of at most 12 um
     - about 76 um

The first placements replace the estimates. At three FFE taps the tile's core is 120.4 x 60.2 um (run T4), the lane pitch 133.344 um with 10.764 um channels between tiles, the top region 54 um wide and the die 2196.1 x 84.0 um (run P1). The row is therefore about 0.25 mm longer than the plan's estimate, because the tile synthesized to about 30,700 cells against the estimate of 24,000. The outline is fixed from the RTL freeze on, because it is the block's interface with the chip: the tile's core stays at 223 rows of 2230 sites (120.420 x 60.210 um), whatever a later netlist asks for. The ``pcs_valid`` change synthesized to 30,232 cells (55.7 um2 less), which alone would size the core one row lower (119.880 x 59.940 um); at the fixed core its utilization is 57.4%, which the floorplan check holds within 58 +- 1%.

The lane enable and tile reset wires run from the top region along the north channel to every tile in one cycle, up to about 1.03 mm to lanes 0 and 15. Each lane's ``lane_active`` register stands at the core's north edge together with the gates that feed it alone and the buffers and inverters that drive its tile pin alone. It stands under its ``lane_enable`` pin when the wire to its tile is at most 900 um, and is otherwise moved toward its tile by the excess, so that its input cycle carries part of the wire. With the registers under their pins, lane 15's enable missed its output cycle by 156 ps (run R2); moved by the excess over 750 um, lanes 0 and 15 kept over 200 ps in the output cycle and -26 and +49 ps in the input cycle (run R3). The register and its cells are stacked one row apart in the order of their names, so that two builds place them alike. The clock tree builder hangs the registers of lanes 0 and 15, which stand about 120 um from the others, on the leaf nets of their neighbours, about 105 um from the leaf buffer; that wire gave lane 0's clock pin 64.1 ps of slew at TT in run R10, over the 60 ps that a register's clock pin is allowed (see the run record Top routed to GDS, section Run R10). In run R11, with the same tree, it read 45.2 ps. A sibling of the leaf buffer placed at such a register and fed from the leaf buffer's input net keeps the register at the tree's depth and moves the long wire to a net that routes on M6 and M7 (experiment E11: worst register clock pin 28.7 ps at TT), and the top's clock-tree stage now places such a sibling for every register more than 60 um from its leaf buffer (28.5 ps at TT in experiment E12).

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power, and the top's grid reaches the tiles' power pins through M6 and M7.

Clocking
--------

``clk`` enters at the middle of the top region's north edge and feeds a balanced binary trunk along the north channel with 16 leaves at the tiles' clock pins, each leaf behind the same buffer count and nearly the same wire length (about 900 um). The trunk is balanced by delay, not by length. Its wires are drawn by script after global routing: each span on an M6 track of its own in the north channel, about 0.9 um from any span beside it and on the same track as its twin in the other half, with an M5 column down to each buffer pin and tile clock pin, and at each buffer pin a short climb from the detailed router's access point through M2, M3 and M4 that keeps clear of the supply vias under the M5 straps and of every other trunk net's climb (an M2 landing runs on to a clear M3 track where the access point stands beside a supply via; the run record Clean run R13, section The drawn trunk's climbs). They are fixed wires, which the detailed router and the ECO stage keep, so a placement always gets the same trunk (the run record Top routed to GDS, section Experiment E12). Up to run R11 the router routed the trunk itself: a span that ran back toward its driver beside the span that came out of it was 2 to 5 ps slow, and the router took spans off M6 at the edges of its routing clips, which made lanes 0 to 7 about 17 ps late in R11. The branch points now move off their groups' centres only to trim what the loads leave: toward their drivers by 4 um (west) and 8 um (east) at the eight-tile branches, by 2 um at lanes 4 to 7 and 3 um at lanes 12 to 15, and 6 um away from its driver at lanes 8 to 11. On the placement of run R11 that puts the tiles' clock pins at 330.3 to 338.6 ps at SS (E12). The top's registers take their clock from the trunk through a BUFx12 beside the branch of the innermost east pair (lanes 8 and 9); a BUFx4 there drove the span to the top region with 90 ps of slew at SS (run R6), and on the west pair (up to run R8) the feed's load put lanes 6 and 7 4.6 ps behind, where the west half already set the block's insertion. Delay buffers ahead of the registers' tap hold the top's registers at the tiles' registers' mean arrival, so that the top's own port budgets count from the same mean as the whole block's. The clock-tree stage sets them on estimated wires, aimed 11 ps (SS) and 10 ps (FF) early: the drawn trunk puts the feed's end that much later against the tiles' clock pins than the estimate does (E12, 11.0 and 10.7 ps). The routed registers' tree adds about 10 ps more, so the top's registers came 12.5 ps (SS) and 7.0 ps (FF) after the tiles' registers in E12. Each delay buffer moves the estimate by about 13 ps at SS, so the top's registers land within about 10 to 15 ps of the tiles' mean, not closer. The trunk's rule keeps every other net's wire 0.128 um (four times the minimum spacing) from the trunk on M6 and twice the minimum on M7. The trunk's wires have the minimum width: the plan's double width is not legal on ASAP7, whose rules forbid even multiples of the minimum width on M6 and M7 (M6.W.3, M7.W.3), and the extraction rules model only the minimum width. Its buffers sit at the branch points and are repeated about every 200 um between them, because an unbuffered 500 um branch takes about 240 ps with a slew beyond the Liberty tables. The root and branch buffers are BUFx16f and the repeaters BUFx12f: each span is resistive, so a larger buffer's input capacitance at a span's far end costs more than its drive gains, and these cells put the tile clock pins 23 ps earlier at SS than BUFx24 and BUFx16f did (the run record Top around tile T11, section Experiment E13: smaller trunk buffers). Trunk buffers and the tile's root buffers are SLVT. The tile's tree is built from LVT buffers, and the tile's Vt stage swaps them to SLVT and its clock gates from RVT to LVT on the routed tile, which needs no routing because the kit's Vt twins share their layout. After the tree builder, the tile's flow takes out the root buffer that it puts under each clock gate and sizes the gate to drive the gated tree itself (ICGx3 or ICGx4, SLVT), and takes out the root buffer behind the tile's clock pin together with the first delay buffer of each chain at the pin, so that the trunk's last buffer drives the tree's second level. Taking out the second level as well would put the clock gates' clock pins on the port's net, where the tile's own driving cell gives them more slew than sign-off allows a register's clock pin (60 ps at typical), so it stays.

.. list-table:: Insertion budget at SS, every mode
   :header-rows: 1

   * - Share
     - Figure
   * - trunk, block pin to tile clock pin
     - 300 ps (measured 309.4 to 312.7 ps at the tile clock pins at SS on the final stage's parasitics with the trunk's smaller buffers, experiment E13; 331.9 to 335.6 ps with BUFx24 branches and BUFx16f repeaters in run R12; up to 377.3 ps in run R7)
   * - tile tree, clock pin to flop, two gate levels
     - 250 ps (measured 313.7 ps at the latest flop with the tree builder's LVT tree, run T7, and 267.1 ps after the Vt stage, run T8)
   * - held back
     - 45 ps
   * - limit
     - 595 ps

Skew is at most 100 ps over all flops. Port budgets count from the mean clock arrival at the port registers, because the analog row and the PCS balance their clocks to this block. Every minimum port delay is 0, so a port register clocked late needs hold delay on its input. The tile's input and output registers therefore sit at the same tree depth. The tree builder balances ungated registers against the two levels of clock gates with delay buffers, and hangs some port registers' clock gates behind a delay buffer that serves other gates too (the heads of the first FFE stage's groups 1 to 3 and of the prefix's third stage in run R14, about 35 ps after the port registers' mean at SS). After the tree, the tile's flow shortens each chain of delay buffers in front of port registers that arrive more than 20 ps late on average, and moves each such late gate from its delay buffer's output to its input when that brings its port registers nearer the mean. In run R15 the tile's port registers then lie within 21.2 ps of their mean at SS, and the block's within 22.7 ps (run R14: 40.9 and 45.7 ps). The port registers of all tiles must lie within 45 ps (5% of the period) of their mean arrival at every corner, and the design aims at 15 ps, which keeps hold buffering to about one cell a PCS bit.

``ring_clk`` is a small tree inside the top region. In shift mode both clocks run at 200 MHz with ``scan_en`` high.

Power
-----

At least 90% of flops sit behind clock gates. The gated share counts every flop whose clock pin is driven through at least one clock gate, over all flops of both levels. The idle power (all lanes off, clocks running) must be at most 15% of full load, and eight active lanes at most 60%.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add: 1% inside the tile and 2% in the top, each SRAM counted at 4 mW.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Budget at the block's pins
   * - ``pcs_*``
     - input 361 ps
   * - ``lane_enable``
     - input 452 ps
   * - ``dac_code``
     - output 452 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 3.6 ns
   * - every port in shift mode
     - 2.0 ns

.. list-table:: Tile port budgets, derived from the top's
   :header-rows: 1

   * - Tile port
     - Budget
     - Derivation
   * - ``pcs_data``, ``pcs_valid``
     - input 430 ps
     - 361 ps at the top's pin, 35 ps port buffer, 30 ps hold cell, 4 ps channel wire
   * - ``dac_code``
     - output 491 ps
     - 452 ps at the top's pin, 35 ps port buffer, 4 ps channel wire
   * - ``rst_n``, ``lane_enable``
     - input 540 ps
     - 55 ps clock-to-output of the top's register, 450 ps of repeated wire to the outermost tile, 35 ps derate
   * - ``cfg_*``, ``cap_*``, ``scan_*``
     - input 420 ps, output 540 ps, minimum -20 ps
     - a register-to-register hop across one channel: 420 + 540 ps covers 903 ps, the 45 ps port-register window and 4 ps of wire. The inputs get the larger share inside the tile, since they reach clock-gate enables whose clocks arrive near the tree's root, while the outputs leave straight from registers
   * - ``lane_id``
     - input 200 ps
     - tied at the top, so no edge arrives; the figure keeps the port timed and leaves its compare logic time to reach the clock-gate enables

The PCS budget leaves the tile 903 - 430 = 473 ps from its pin to the data pin of its first register, and that share must also cover the register's setup time, the setup uncertainty of 27 ps and the time by which the register's clock arrives before the tile's mean. ``pcs_data`` crosses only its input and hold buffers into stage 1. ``pcs_valid`` crosses four gates on T9's netlist (accept, tag and the register's load select) into the six registers named in section Coefficients. On the layout of tile run T9 this path takes 232.5 ps at SS to the pending flag, whose clock comes 35.6 ps before the mean, against 153.9 ps for the slowest ``pcs_data`` bit. Up to runs T9 and R11, ``pcs_valid`` also selected the ``t`` of the eight target copies of stage 1. That path took 351.4 ps through five gates spread over the tile's width and left 20.1 ps. It set the worst setup of both levels, and flat timing of R11 missed setup on it by 0.5 ps. Both inputs now end in registers at the port, so one budget of 430 ps with a minimum of 0, as derived above, serves both. The block's 361 ps is unchanged.

.. list-table:: Slack of the PCS inputs on the layouts of runs T9 and R11, read by endpoint
   :header-rows: 1

   * - Path
     - Tile, setup at SS
     - Tile, hold at FF
     - Flat, setup at SS
     - Flat, hold at FF
   * - ``pcs_valid`` to the target copies of stage 1 (no longer present)
     - +20.1 ps
     - +64.0 ps
     - -0.5 ps (lane 10)
     - +35.3 ps (lane 4)
   * - ``pcs_valid`` to the registers it keeps
     - +154.4 ps (pending flag)
     - +31.2 ps (valid bit)
     - +134.4 ps (pending flag, lane 10)
     - +2.0 ps (valid bit, lane 4)
   * - ``pcs_data``
     - +251.1 ps
     - +17.0 ps
     - +171.3 ps (lane 3)
     - +27.2 ps (lane 4)

Taking out the target copies leaves the hold path as it was, since the lane's first valid bit stays ``pcs_valid``'s earliest register. Hold was narrow because setup was. In run R11 the top's hold repair could not add the 27 ps that lane 4 needed at FF, because that delay would have cost about 40 ps of the 41 ps that the path had left at SS (the run record Top routed to GDS, section The west half's span into its eight-tile branch). With about 100 ps left at SS, the repair can add it.

The number of gates between ``pcs_valid`` and the pending flag is synthesis's choice. T9's netlist has four, and the netlist that the flow's synthesis makes of commit e812e08 has seven, 193.2 ps at SS with ideal clocks and no wires against 158.1 ps in T9's, so the new tile should keep about 35 ps less than the +154.4 ps above. The next built run should therefore read flat setup at SS on ``pcs_valid`` of about +60 ps or more (134.4 ps, less 35 ps for the deeper mapping and at most 37 ps at SS for the 25 ps of hold delay at FF that lanes 0 to 7 still need), and flat hold at FF of about +25 ps, close to the +27.2 ps of ``pcs_data``, since the top's flow repairs hold to 10 ps over its 17 ps allowance for the tile views. These figures are expectations drawn from the layouts of T9 and R11 and from the new netlist before placement. The measurement comes from the next built run.

Both levels are timed at SS 0.63 V 100 C with 5% OCV and at FF for hold, with a setup uncertainty of 27 ps and a hold uncertainty of 8 ps. Crossings between ``clk`` and ``ring_clk`` keep a bounded delay of at most one core period (``set_max_delay`` with the hold check removed), since every crossing ends in a synchronizer.

RTL freeze
----------

The RTL was frozen at the ``rtl/`` files of commit f2e5ec3 (``FFE_TAPS = 3``). The first full pass of both levels through routing and sign-off called for no RTL change: the misses it found lie in the clock trees, the repair and the bench, and are listed in ``signoff/pending``. One change followed, for a report: flat timing of run R11 missed setup on ``pcs_valid`` into the target copies of stage 1, and commit e812e08 takes ``pcs_valid`` out of the block's target select (sections Coefficients and Timing budgets). Outputs are unchanged for every input sequence, since only the ``t`` that a bubble carries into stage 1 differs. The die outline read from the routed top (runs R1 to R4, unchanged between them) is 2196.144 x 83.970 um, 0.1844 mm2, and is fixed as a target from here on. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit, and the line and branch coverage of at least 90% is held by CI.
