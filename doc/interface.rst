JABLONEC-THP interface
======================

This document gives what you see at the ports and registers of ``jablonec_thp`` and of its hardened tile ``lane_tile``. It is written so that a testbench can be built from it alone. Cycle numbers count edges of ``clk`` (core) or ``ring_clk`` (ring). A value "in cycle n" is the value between edge n and edge n+1, and a register "at edge n" samples the value of cycle n-1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.107 GHz (903 ps)
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 125 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``pcs_data``
     - in
     - 16 x 192
     - ``clk``
     - symbols of lane l in ``pcs_data[192*l +: 192]``, symbol i in bits ``[192*l + 2*i +: 2]``
   * - ``pcs_valid``
     - in
     - 16
     - ``clk``
     - bit l marks a valid block on lane l
   * - ``lane_enable``
     - in
     - 16
     - ``clk``
     - bit l enables lane l
   * - ``dac_code``
     - out
     - 16 x 576
     - ``clk``
     - code of symbol i of lane l in ``dac_code[576*l + 6*i +: 6]``
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 32
     - ``ring_clk``
     - ring beats from the previous block
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 32
     - ``ring_clk``
     - ring beats to the next block
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - both
     - scan chains (see Scan)

Port bit indices follow the lane and symbol numbers at every lane. Lanes 8 to 15 are a mirror image of lanes 0 to 7 on the die, so at the pins their symbol order runs from east to west (see Floorplan in the specification). Only the physical pin order is mirrored.

Lane datapath
-------------

Levels and symbols
~~~~~~~~~~~~~~~~~~

A block is 96 symbols ``a[0..95]``, each a level index 0 to 3 (levels -3, -1, +1, +3). Each lane holds a target tap ``t`` (0 to 3) and, for each phase ``q`` (0 to 3), ``FFE_TAPS`` coefficients ``c[q][k]`` (7-bit two's complement, -64 to +63). ``FFE_TAPS`` is 3: tap 0 is the pre-cursor, tap 1 the main cursor and tap 2 the first post-cursor.

Precoder
~~~~~~~~

``p[n] = (a[n] - t * p[n-1]) mod 4`` over the valid blocks of the lane in order. The ``p[n-1]`` of a block's symbol 0 is symbol 95 of the previous accepted block of the lane, or 0 after a reset or a re-enable. A bubble (``pcs_valid`` low) leaves ``p`` unchanged. With ``t = 0`` the precoder passes the symbols.

FFE and code
~~~~~~~~~~~~

The precoded level is ``x[n] = 2*p[n] - 3``. For symbol ``n`` of a valid block, sent on phase ``q = n mod 4``::

   y[n] = sum over k = 0 .. FFE_TAPS-1 of c[q][k] * x[n + 1 - k]
   code[n] = clamp(32 + floor((y[n] + 2) / 4), 0, 63)

``x`` of a symbol before symbol 0 or after symbol 95 is taken from the neighbouring block of the same lane on the line, counting bubbles. The neighbour's symbols are levels of the adjacent cycle's block: if that cycle was a bubble, a disabled cycle, or lies before the lane's last reset or re-enable, every such ``x`` is 0. ``x[96]`` of a block is therefore symbol 0 of the block in the next cycle, and ``x[-1]``, ``x[-2]`` are symbols 95 and 94 of the block in the previous cycle. The floor rounds to nearest with ties toward plus infinity. A bubble cycle gives 96 codes of 32.

The coefficient set (``t`` and every ``c``) that a block uses is the one active for that block (see Coefficient apply). Its neighbours' levels enter as they were precoded, with their own ``t``.

Latency
~~~~~~~

A block on ``pcs_data`` in cycle n has its codes on ``dac_code`` in cycle n + 7 (``L = 7``) in every lane. Outputs change only at clock edges, so every code is stable for a whole cycle.

Lane enable
~~~~~~~~~~~

Lane l is active in cycle n when ``lane_enable[l]`` was high in cycle n-2 and bit l of ``LANE_MASK`` was 1 in cycle n-2 (``clk`` cycles). The block on ``pcs_data`` in cycle n is accepted when the lane is active in cycle n and ``pcs_valid`` is high. A block that is not accepted is a bubble. A core reset keeps every lane inactive from cycle f+4 to cycle r+5, where ``rst_n`` falls in cycle f and rises in cycle r.

When a lane goes inactive in cycle d (active in d-1), every block not yet on ``dac_code`` is dropped, ``dac_code`` is 32 for every symbol from cycle d+1 on, and the lane holds no further state change until it is active again. The codes on ``dac_code`` in cycle d are those of the block accepted in cycle d-7, as usual.

When a lane becomes active in cycle e (inactive in e-1), its precoder state ``p`` and its FFE history are cleared to the state after a reset, and no dropped block comes out. The block accepted in cycle e leaves in cycle e+7 and is exact to the model. With ``lane_enable[l]`` rising at the pin in cycle r, the lane is active in cycle r+2 and its first codes appear in cycle r+9 (the bench figure ``reenable_cycles`` is 9 against a limit of 32).

Coefficient apply
~~~~~~~~~~~~~~~~~

A lane's coefficients change only at a block boundary. The top writes the four phase words of a commit into the tile's shadow set and then sends an apply (see Loader). The apply tags the first valid block that the lane accepts in the cycle after the apply reaches the tile, or later. That block, the tagged block, and every later block use the new ``t`` in the precoder and the new ``c`` in the FFE. Every earlier block uses the old set in both. No block mixes the two.

Let the tagged block be accepted in cycle n. If the lane is active in every cycle from n+1 to n+4, the tagged block enters the FFE stage at edge n+5 and the new set becomes the active set, even if the block is dropped later. If the lane goes inactive in one of the cycles n+1 to n+4, the apply stays pending and tags the first valid block accepted after the lane is active again, unless a newer commit's cancel arrived in the meantime. Until a tagged block enters the FFE stage, the lane keeps the old set in both the precoder and the FFE.

While a lane is inactive its tile still acts on configuration messages: shadow writes and cancels take effect, and an apply becomes pending and tags the first valid block accepted after the lane is active again.

A core reset clears the active set to all zeros (``t = 0``, every ``c = 0``), so a lane sends codes of 32 until a commit takes effect. It also drops a pending apply.

The apply of a commit reaches every tile between 12 and 60 ``clk`` cycles after the core side of the crossing takes the commit write, and the core side takes it at most 4 ``ring_clk`` cycles after the last beat of the commit frame on ``ring_in``. A commit that waits behind a running commit is taken when the loader is idle, at most 16 ``ring_clk`` cycles after its header's arrival. A testbench that cannot resolve this to a cycle must accept exactly one switch block in that window per commit, and must check every code against the model for it.

Coefficient word
~~~~~~~~~~~~~~~~

Each phase word is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7k+6 : 7k]``, k = 0 .. ``FFE_TAPS``-1
     - ``c[q][k]``, tap 0 the pre-cursor, tap 1 the main cursor
   * - ``[63:62]`` of phase 0
     - target tap ``t``
   * - all other bits
     - stored in the coefficient store and read back as written, unused by the lane

Register ring
-------------

Beats and frames
~~~~~~~~~~~~~~~~

A frame is four beats in consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: header (with ``ring_in_first`` high), address, data word 0 (bits 31:0 of a 64-bit value) and data word 1 (bits 63:32). Every beat that the block forwards leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles after it arrived, with ``ring_out_first`` on the header.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - operation: 0 empty, 1 write, 2 read request, 3 read return, others reserved
   * - ``[27:24]``
     - status, written by the taking block: 0 none, 1 accepted, 2 busy, 3 error, 4 ready, 5 retry
   * - ``[23]``
     - write lost: the taking block sets it to its ``RING_FLAGS.write_lost`` as the header leaves
   * - ``[22:5]``
     - reserved, forwarded unchanged
   * - ``[4:0]``
     - hop count

Every block decrements the hop count of every forwarded header (modulo 32). A block takes a frame whose hop count is 0 on arrival and whose operation is not 0. A taken frame therefore leaves with hop count 31, which no other block of a 32-block ring sees as 0. The taking block writes the status and bit 23 into the header and leaves the other header bits as they came. While ``ring_out_valid`` is 0, ``ring_out_first`` and ``ring_out_data`` are 0. A frame that is not taken passes with only its hop count changed. An empty frame (operation 0) is never taken.

A block forwards a beat only when it belongs to a frame whose header it saw out of ring reset, and only while the four beats come in consecutive cycles. A beat with ``ring_in_valid`` low, or a new header, ends a frame early. The beats already forwarded stay on the ring, the rest is not forwarded, and nothing is carried out for a taken frame that ended early. A block in ring reset forwards nothing and ``ring_out_valid`` is 0.

Status of a taken frame
~~~~~~~~~~~~~~~~~~~~~~~

The status depends on the header and the address beat only, and is decided as the header leaves. A write or read request whose frame ends right after its header has no address beat, and its status is not defined: the node decodes whatever the ring carries in the next cycle as the address. Nothing is carried out for such a request, and if a read request comes back accepted, the next read return gives error.

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition, first match
     - Status
   * - write, read request
     - address not decoded for this operation (see Register map)
     - error
   * - write, read request
     - core register while the core domain is in reset, and for up to 3 ``ring_clk`` cycles after it
     - error
   * - write, read request
     - core register while the crossing holds an earlier access
     - busy
   * - write
     - ``RING_FLAGS`` while the crossing's request for an earlier core access is up (see Write lost)
     - busy
   * - write, read request
     - otherwise
     - accepted
   * - read return
     - a read request accepted earlier is still being fetched
     - busy
   * - read return
     - the last accepted read request was fetched
     - ready, with the data in data words 0 and 1
   * - read return
     - the last accepted read request was refused by the core (capture running)
     - retry
   * - read return
     - no read request accepted since the ring reset, or the last one was abandoned, or its frame ended early
     - error
   * - reserved operation
     -
     - error

The core domain's reset is judged as the header arrives. A header that arrives up to one ``ring_clk`` cycle after the core domain enters reset can still be accepted, and its access is then abandoned (see Write lost).

The data words of a read return are replaced only when the status is ready. A read return may be repeated and gives the same answer until the next read request is accepted. The address beat of a read return is not read.

Busy means "send the same frame again later". Retry means "send the read request again": the fetch was refused because the capture buffer was being written, and repeating the read return cannot change its answer. Error means that nothing was carried out, or that the result of a read is lost.

Ring-domain register accesses (``RING_FLAGS``) never use the crossing: a write takes effect as its last data beat arrives, and a read request is fetched at once.

Spacing
~~~~~~~

One access to a core register occupies the crossing for at most 14 ``ring_clk`` cycles from its header's arrival, and a commit that waits behind a running commit for at most 16. Accesses to one block whose headers are at least 16 ``ring_clk`` cycles apart (four frames) never come back busy. Frames to other blocks may fill the gap. A read return sent 16 or more cycles after its read request never comes back busy.

Write lost
~~~~~~~~~~

A write to a core register is reported accepted when its header leaves, before the core has carried it out. If a core reset starts before the core took the write, the write is abandoned and ``RING_FLAGS.write_lost`` is set. It is also set when the core took the write but its reset came before the acknowledge reached the ring side; such a write was carried out once. A ring reset sets it as well, because the ring side then forgets every access in flight and every loss that no frame has shown yet. After every ring reset, power-up included, ``RING_FLAGS`` therefore reads 1. While the flag is set, every frame taken by the block has header bit 23 set. The controller clears it by writing 1 to ``RING_FLAGS`` bit 0.

A write to ``RING_FLAGS`` comes back busy while the crossing's request for an earlier core access is up. The request is up from the ``ring_clk`` cycle after that access's last data beat arrives until the core domain's acknowledge reaches the ring side, or until the ring side sees the core domain in reset and abandons the access. Until then the outcome of that access is not known, and a core reset could still set write lost after the clear's header has left, so the clear would erase a loss that no frame showed.

An accepted ``RING_FLAGS`` write whose header bit 23 is clear shows that every write accepted in a whole frame since the previous clear was carried out. When a taken frame shows bit 23, the clear's own header included, the controller repeats every write sent since its last ``RING_FLAGS`` write that came back accepted with bit 23 clear, and then writes 1 to ``RING_FLAGS`` again. Staged writes and commits can be repeated without harm.

Register map
------------

Addresses are the whole 32-bit address beat. Data is 64 bits (data word 1 the upper half). Fields not listed read as 0 and are ignored on writes. "Core" registers are reached through the crossing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Function
   * - ``0x000 - 0x03F``
     - ``COEF_ACTIVE``
     - R
     - core
     - active coefficient words, word ``{lane, phase}`` at ``0x000 + 4*lane + phase``
   * - ``0x040 - 0x07F``
     - ``COEF_STAGED``
     - RW
     - core
     - staged coefficient words, at ``0x040 + 4*lane + phase``
   * - ``0x100``
     - ``COMMIT``
     - W
     - core
     - ``[3:0]`` lane: copy the lane's staged words to its active set and apply them
   * - ``0x101``
     - ``LANE_MASK``
     - RW
     - core
     - ``[15:0]`` lane mask, reset ``0xFFFF``. A write changes ``LANE_MASK`` at most 4 ``ring_clk`` cycles after its last beat.
   * - ``0x102``
     - ``CAPTURE``
     - RW
     - core
     - write ``[3:0]`` lane and ``[6:4]`` window to arm a capture; read gives lane, window and ``[31]`` running, reset 0
   * - ``0x103``
     - ``STATUS``
     - R
     - core
     - ``[15:0]`` lanes active, ``[16]`` loader busy, ``[17]`` capture running
   * - ``0x180``
     - ``RING_FLAGS``
     - RW
     - ring
     - ``[0]`` write lost; write 1 to clear
   * - ``0x200 - 0x3FF``
     - ``CAPTURE_DATA``
     - R
     - core
     - capture entry e, half h at ``0x200 + 2*e + h``

Any other address, a write to a read-only address and a read request to ``COMMIT`` give error. The coefficient store is not initialized: write all four staged words of a lane before its first commit. A core reset does not change the coefficient store or the capture buffer. ``LANE_MASK``, ``CAPTURE`` and the loader return to their reset state.

Order on shared resources
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ring access and loader on the coefficient store
     - The loader has priority. The ring access waits until the loader finishes its commit, and the crossing stays busy meanwhile.
   * - staged write and commit of the same lane
     - They take effect in the order of their frames. The crossing carries one access at a time, and a commit reads all four staged words before the core answers the commit, so a staged write that follows the commit changes only the next commit.
   * - commit while a commit runs
     - The second commit waits in the crossing until the loader is idle, then runs in full. Its cancel drops the first commit's apply only if that apply has not tagged a block.
   * - read of ``COEF_ACTIVE`` and a commit of the lane
     - The read waits for the commit and returns the new words.
   * - ring read of ``CAPTURE_DATA`` and a running capture
     - The read is refused, and its read return gives retry. Reads made after the capture ends return the stored entries.
   * - capture armed while a capture runs
     - The running capture stops and the new one starts from entry 0.
   * - disable and apply
     - See Coefficient apply: the apply is never lost, and the lane never mixes sets.
   * - core reset and a ring access in flight
     - If the core took the access before its reset, it was carried out once. Otherwise it is abandoned: a write sets write lost, a read's read return gives error. It is never carried out after the reset. Write lost means that the write may not have been carried out: a write that the core took just before its reset can also set it, because the reset clears the acknowledge before the ring side sees it. Write lost gives the writes that the controller then repeats. A commit cut by a core reset can leave ``COEF_ACTIVE`` of its lane with a mix of old and new words, and the lane itself restarts from the all-zero set, so the controller repeats the commit.
   * - read request to ``RING_FLAGS`` while a core read is being fetched
     - The ``RING_FLAGS`` read becomes the last accepted read request, and the core read's result is discarded.
   * - ring reset and a ring access in flight
     - The access was carried out once if the core had taken it, else never. The ring side forgets it and sets write lost, and a read return gives error.

Capture buffer
--------------

A write to ``CAPTURE`` selects lane l and window w. The window holds symbols ``16w`` to ``16w+15``. Exactly 32 ``clk`` cycles after the core takes the write, the buffer starts writing one entry per cycle, 256 entries, and then stops. Entry e holds, for one cycle c(e) = c(0) + e, the 16 symbols of the lane's block on ``pcs_data`` in cycle c and the 16 codes that left on ``dac_code`` in cycle c + 7. c(0) depends on the selected lane's place on the chain and is otherwise not specified. Entry 0 therefore already pairs the selected lane's symbols with their own codes. For a cycle in which the lane accepted no block, the codes are 32 and the symbols are not specified. Windows 6 and 7 capture zeros, codes included, in every cycle.

.. list-table:: Capture entry half h (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2j+1 : 2j]``, j = 0 .. 7
     - symbol ``16w + 8h + j``
   * - ``[16 + 6j + 5 : 16 + 6j]``, j = 0 .. 7
     - its code

A capture runs from its arm until its last entry is written. Throughout that time ``CAPTURE[31]`` and ``STATUS[17]`` are set and ``CAPTURE_DATA`` reads are refused.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. Each reset is asserted asynchronously at its pin and ends synchronously to its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 3 ``ring_clk`` periods (24 ns, 27 ``clk`` cycles), both clocks running
     - Every lane's pipeline, enable and coefficient registers, the loader, capture, ``LANE_MASK`` and the core side of the crossing reset. ``dac_code`` is 32 everywhere from 6 ``clk`` cycles after the pin falls until the first accepted block comes out. Before that, each lane sends either its usual codes or 32. ``pcs_*`` is ignored. The ring stays live: frames pass, core registers answer error, and an access that the core had not taken is abandoned.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (32 ns)
     - The ring side resets: nothing is forwarded, frames inside the block are dropped, the crossing drops its request, the read result clears and write lost is set. The core domain keeps running: lanes, coefficients and capture are not disturbed.

No port accepts a transfer while the logic behind it is in reset: ``pcs_*`` while the core domain is in reset, ``ring_in_*`` while the ring side is in reset. Beats that arrive after the cycle in which ``ring_rst_n`` falls are not forwarded, and ``ring_out_valid`` is 0 from the third ``ring_clk`` edge after the fall. A frame whose last beat arrives in the cycle after the fall can still be carried out once, although that beat is not forwarded. The ring side leaves reset at the fourth ``ring_clk`` edge that samples ``ring_rst_n`` high. A header that arrives in the cycle after that edge is answered error for core registers, and later headers see the core's real state. The core domain is in reset from the third ``clk`` edge after ``rst_n`` falls to the fourth ``clk`` edge that samples it high.

No register shows that a core reset happened. The system that drives ``rst_n`` tells the controller, which then commits every lane again.

Scan
----

In shift mode (``scan_en`` high) both clocks run at 200 MHz and every flop except the first two stages of each synchronizer shifts. Chains 0 to 3 run through lanes 0 to 7 in that order, and chains 4 to 7 through lanes 15 down to 8, so that every chain enters a tile on its outer edge and leaves on its inner edge. Each chain passes through one scan chain of each tile on its way. Chain 8 holds the top's ``clk`` flops and chain 9 its ``ring_clk`` flops. Scan is inserted in the layout. In the RTL, ``scan_out`` is 0. In functional mode ``scan_en`` is 0 and ``scan_in`` and ``scan_out`` carry no data, so paths through them are only bounded to one core period.

lane_tile ports
---------------

The tile is instantiated 16 times without parameter overrides. Its own edge names refer to the unmirrored tile: east is the inner edge that faces the top region.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock from the trunk
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous core reset from a top register, registered again in the tile
   * - ``lane_enable``
     - in
     - 1
     - north
     - lane active, from a top register, registered again in the tile
   * - ``lane_id``
     - in
     - 4
     - east
     - the tile's lane number, tied at the top
   * - ``pcs_data``, ``pcs_valid``
     - in
     - 192, 1
     - north
     - PCS block, in symbol order west to east
   * - ``dac_code``
     - out
     - 576
     - south
     - codes, in symbol order west to east
   * - ``cfg_in_valid``, ``cfg_in_lane``, ``cfg_in_kind``, ``cfg_in_phase``, ``cfg_in_word``
     - in
     - 1, 4, 2, 2, 64
     - east
     - configuration chain from the top side
   * - ``cfg_out_*``
     - out
     - as ``cfg_in_*``
     - west
     - configuration chain to the outer neighbour
   * - ``cap_in_valid``, ``cap_in_data``
     - in
     - 1, 128
     - west
     - capture chain from the outer neighbour (0 at the row ends)
   * - ``cap_out_valid``, ``cap_out_data``
     - out
     - 1, 128
     - east
     - capture chain toward the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - west, west, east
     - four scan chains

The tile registers ``rst_n`` and ``lane_enable`` once more. Its registered reset is asserted in cycle n when ``rst_n`` was low in cycle n-1, and the lane is active in cycle n when ``lane_enable`` was high and ``rst_n`` high in cycle n-1.

Configuration chain
~~~~~~~~~~~~~~~~~~~

Each tile registers ``cfg_in_*`` once and drives the registered message on ``cfg_out_*`` and to its own logic, so a message reaches the tile at lane k 8 - k cycles (k < 8) or k - 7 cycles (k >= 8) after it leaves the top's chain register. A tile acts on a message whose lane equals ``lane_id``, except capture selects, which every tile acts on.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Message
     - Effect in the tile of lane ``cfg_lane``
   * - 0
     - shadow write
     - shadow word ``cfg_phase`` := ``cfg_word``
   * - 1
     - apply
     - the shadow set becomes pending, to tag a block
   * - 2
     - capture select (every tile)
     - selected := (``cfg_lane`` = ``lane_id``) and ``cfg_word[3]``; window := ``cfg_word[2:0]``
   * - 3
     - cancel
     - a pending apply that has not tagged a block is dropped, and a tagged block that is later dropped is not tagged again

A message acts from the cycle after it is in the tile's chain register. A block accepted in the cycle in which a cancel is in that register is still tagged by a pending apply, and the cancel then only stops a re-tag if that block is dropped. A message that arrives while the tile's registered reset is asserted is neither forwarded nor acted on. A core reset clears the shadow set as well as the active set.

The loader sends, for each commit: a cancel, then at least 5 cycles later the four shadow writes, then the apply. Between the cancel and the apply no other message for that lane is sent. A tagged block reaches the FFE stage within 4 cycles of being tagged, so the cancel's gap keeps the shadow set unchanged under a tagged block.

Capture chain
~~~~~~~~~~~~~

Each tile registers ``cap_out``: its own window when selected, else ``cap_in``. ``cap_out_valid`` is high in cycle n when the tile was selected or ``cap_in_valid`` was high in cycle n-1, and its registered reset was not asserted in cycle n-1. The own window is ``{codes, symbols}``: bits ``[31:0]`` hold the 16 symbols of the window from the tile's input register (stage 1), bits ``[127:32]`` the 16 codes from its output register (stage 7). The top delays the symbols by 6 cycles so that each meets its code. The window that a selected tile takes in cycle n holds the symbols of the block on ``pcs_data`` in cycle n-1 and the codes on ``dac_code`` in cycle n, and it leaves on ``cap_out_data`` in cycle n+1. Its symbols are not specified when the lane did not accept that block. A tile selected with window 6 or 7 sends zeros.

A core reset deselects the tile. From the cycle after its registered reset is asserted until a capture select selects it again, the tile sends no window of its own and forwards ``cap_in``.

Idle chain outputs
~~~~~~~~~~~~~~~~~~

A chain's outputs carry a word only while its valid bit is high. In a cycle in which ``cfg_out_valid`` is low, ``cfg_out_lane``, ``cfg_out_kind``, ``cfg_out_phase`` and ``cfg_out_word`` keep their values of the cycle before, and in a cycle in which ``cap_out_valid`` is low, ``cap_out_data`` keeps its value of the cycle before. The exception is a cycle that follows one in which the tile's registered reset was asserted: there these outputs are not specified, and the values that the reset leaves are then held until the next word. An idle chain therefore does not toggle.
