JABLONEC-THP design review
==========================

Before design work the plan was reviewed from the requirements and the plan alone, by working concrete cases through its datapath, ring, resets, clock trunk and floorplan budgets, and a second review of the plan found the cases DR-15 to DR-19. For each case the table gives its severity, the fix now in the design and the run or script in which you can see it covered.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - One apply changed ``t`` and the FFE coefficients in every pipeline stage in the same cycle. With ``t`` going from 0 to 1 under traffic, the block in stage 3 combined ``A`` built for ``t = 0`` with ``M`` for ``t = 1``. For ``p_prev = 1`` and ``a = [1, 1]`` this gave ``p[1] = 2``, which neither set produces, and for odd ``t`` the error is carried on through ``p_prev`` with no end.
     - The apply tags one block, which carries its own ``t`` through stages 1 to 4. The FFE coefficients change when that block enters stage 5, so exactly one block boundary separates the two sets in the precoder and in the FFE.
     - ``+test=commit``, with commits in mid-traffic for every change of ``t``, bit-exact against the model
   * - DR-2
     - serious
     - A block that took a frame at hop count 0 forwarded it still at 0, so every later block took it as well. A write sent with hop count 2 was carried out by blocks 2 to 31, and a read came back with the data of block 31.
     - Every block decrements the hop count of every frame it forwards, including the one it takes. A taken frame leaves at 31, which no other block of a 32-block ring sees as 0.
     - ``+test=ring``
   * - DR-3
     - serious
     - Four writes to one block sent back to back arrived every 4 ring cycles, while one handshake through the crossing takes 7 to 9. The second and third writes were lost without a sign, and the commit that followed made stale words active. A status in the header could not report a bad address either, because the header had left before the address arrived.
     - Every taken frame gets a status written in place (accepted, busy or error). Frames pass with a latency of two beats, so the address is decoded before the header leaves. The interface specification gives the access spacing at which no frame comes back busy, and the ring controller sends busy frames again.
     - ``+test=ring``
   * - DR-4
     - serious
     - A commit that swapped the active and staged pointers left the set of two commits earlier, or words never written, in the staged half. A later partial rewrite and commit then made stale or unknown words active, ``t`` included.
     - A commit copies the four staged words into the active set and leaves the staged set as it was. All four staged words of a lane must be written before its first commit.
     - ``+test=commit``, which rewrites one phase word, commits and reads both sets back
   * - DR-5
     - serious
     - With frames back to back and no header marker, a ring reset in mid-frame made the block read a data beat as a header. It could act on another block's data as a commit or a lane-mask write, and every later frame was read two beats out of place.
     - ``ring_in_first`` and ``ring_out_first`` mark the header. A block acts only on a whole frame whose header it saw out of reset, forwards nothing while in reset and drops the rest of a frame cut by a reset.
     - ``+test=resets``, with the ring reset alone at each beat of a frame in traffic
   * - DR-6
     - serious
     - A core reset during the handshake of a commit cleared the acknowledge before the ring side saw it. The core left reset with the request still high and ran the commit a second time from its reset state, loading old coefficients, while the ring reported ready. A read caught in the same way returned reset values.
     - The core-in-reset synchronizer resets to "in reset". When the flag rises, the ring side abandons the pending access and reports error. The core side leaves reset waiting for the request to be low, and the core reset lasts at least three ``ring_clk`` periods.
     - ``+test=reset_sweep`` (core reset in each core cycle of a transfer, both resets at minimum length from a random start) and ``+test=resets``
   * - DR-7
     - serious
     - With every lane disabled through a reset, the lane clock gates stayed closed. The output registers kept their power-up value (X in a four-state simulation) instead of mid-scale, the active coefficients were not cleared, and the blocks held at the disable came out after a re-enable.
     - The tile reset is ORed into the enable of every clock gate, and the output register resets to 32. A re-enabled lane clears its valid bits, ``p_prev`` and FFE history in its first enabled cycle. The tile's enable, reset and valid registers are not gated.
     - four-state reset simulation (all lanes disabled through reset, every ``dac_code`` known and 32), and ``+test=reenable``
   * - DR-8
     - serious
     - With nine register stages the tile needed about 5,900 flops and 7,000 to 7,500 um2 of core at 58% (about 118 x 59 um), which made the row about 2.15 mm long against roughly 1.8 mm.
     - The FFE has one sum register ahead of the port register, so ``L = 7`` and the tile holds about 3,300 flops in about 105 x 52 um, for a row of about 1.9 mm. ``FFE_TAPS`` is still chosen by cell count, as the requirements set it, and not by lane pitch, for which they give no figure. The integration notes give the pitch that results.
     - run table, first synthesis (flop and cell counts), and floorplan check (tile outline at 58% and 2:1, row length)
   * - DR-9
     - serious
     - A clock trunk buffered only at its branch points drove 2 x 507 um from the root. That wire alone took about 240 ps with a slew outside the Liberty tables, and the trunk came to about 445 ps against a 320 ps share. With a 235 ps tile tree the insertion delay was 535 to 655 ps against the 595 ps limit.
     - Repeaters about every 200 um along the north channel, a double-width and double-spacing rule on M6 with drops on M7, and SLVT buffers in the trunk and at the tile root. The budget is 300 ps for the trunk and 250 ps for the tile tree.
     - insertion and skew script, at the first clock tree of both levels and on flat timing, in both modes
   * - DR-10
     - minor
     - With ``FFE_TAPS = 5``, symbol 0 needs ``x[-3]``, but stage 5 kept only two levels of the previous block.
     - Stage 5 keeps the last ``FFE_TAPS - 2`` levels of the previous block.
     - model self-check ``taps_five_and_three``, and ``+test=vectors`` at the package's ``FFE_TAPS`` with the vectors regenerated for it
   * - DR-11
     - minor
     - Eastern tiles placed MY reverse the symbol order of lanes 8 to 15 at the pins. Undoing the reversal in a channel needs 576 crossing tracks, and a 12 um channel has about 437.
     - The eastern half is a mirror image of the western half, the PCS and the analog row are mirrored in the same way, and the interface specification and integration notes state the pin order.
     - floorplan check (pin sides and order for R0 and MY)
   * - DR-12
     - minor
     - A capture that started at its arm wrote up to 24 entries of the old selection, or symbols paired with the wrong codes, while the new selection was still travelling down the chains.
     - Writing starts a fixed 32 ``clk`` cycles after the core takes the arm, which covers the longest chain round trip and the symbol delay.
     - ``+test=capture``, capturing tile 0, tile 15 and a tile next to the top region and checking entry 0
   * - DR-13
     - minor
     - About 12,400 port buffers and 4,000 to 6,000 cells of control logic do not fit the 10,000-cell estimate of the top.
     - Port buffers are physical cells placed in the channels and are counted apart from the top's logic cells.
     - run table, first synthesis (cell counts at synthesis and placement)
   * - DR-14
     - minor
     - With minimum delays of 0 and port registers anywhere within 45 ps of the mean clock arrival, every PCS input needed 3 to 4 hold cells, about 12,000 cells in the north channel.
     - The tile's port registers sit at equal clock-tree depth and aim at 15 ps of the mean, and the hold cells that remain are budgeted in the north channel.
     - insertion and skew script (port-register arrival spread after the first clock tree)
   * - DR-15
     - serious
     - A lane disabled during the four cycles between an apply's tag and the FFE stage kept half of the commit: ``t`` had switched and the FFE coefficients had not.
     - The apply stays pending until its tagged block reaches the FFE stage. A tagged block that is dropped is tagged again after the re-enable, and until then the lane keeps the old set in the precoder and in the FFE.
     - ``+test=commit``, and the model self-checks ``disable_drops_tagged_block`` and ``disable_at_ffe_stage``
   * - DR-16
     - serious
     - A second commit wrote the shadow set while the apply of the first still waited for a valid block, so the block it tagged later took a mix of the two sets.
     - Every load begins with a cancel message at least 5 cycles before its first shadow write. The cancel drops an apply that has not tagged a block, and a tagged block reaches the FFE stage within 4 cycles, before the shadow set changes.
     - ``+test=commit``
   * - DR-17
     - serious
     - The asynchronous assertion of a reset reached flops with a synchronous reset, which could then launch a corrupted write in the cycle it arrived.
     - Two plain flops follow each reset synchronizer, so the assertion is also synchronous at those flops. The minimum reset lengths include them.
     - ``+test=reset_sweep``, and the crossings check of sign-off
   * - DR-18
     - serious
     - A ring read of the capture buffer during a capture was answered busy on every read return, so the controller repeated the read return forever.
     - A refused fetch has its own read-return status, retry, which tells the controller to send the read request again.
     - ``+test=capture``
   * - DR-19
     - serious
     - A write that was reported accepted could be lost in a core reset before the core took it, and nothing reported the loss.
     - A sticky write-lost flag in the ring domain sets header bit 23 of every frame that the block takes afterwards, until a write of 1 to ``RING_FLAGS`` clears it. A ring reset sets the flag, because the ring side then forgets the accesses in flight. A write to ``RING_FLAGS`` comes back busy while the crossing's request for an earlier core access is up, so that a clear never erases a loss that no frame has shown.
     - ``+test=resets``, with the checks ``check DR-19 clear after a write`` and ``check DR-19 ring reset after a loss``, and ``+test=reset_sweep``
