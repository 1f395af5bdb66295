Clean run R13
=============

Run R13 is ``make signoff`` from a clean clone of main under ``/work``, started at the beginning of a session, with
the trunk's smaller buffers of experiment E13 and their climbs drawn again to keep clear of the supply vias and of
each other. Experiment E14 is the same top flow run ahead of it on R12's placement in E13's build folder.

The drawn trunk's climbs
------------------------

E13's sign-off run failed routing and lvs on four places of the drawn trunk (the run record Top around tile T11,
section Experiment E13: smaller trunk buffers). Its violations file reads::

    Metal Spacing/M3: VDD and clock_trunk_eee_branch_clock at 2064.393 78.594 um
    Metal Spacing/M3: VDD and clock_trunk_root_clock at 1097.793 78.594 um
    Metal Spacing/M3: VDD and clock_trunk_ww_branch_clock at 266.193 78.594 um
    Short/M4: clock_trunk_w_branch_clock and clock_trunk_wew_branch_clock at 666.252 78.636 um
    Lef58EolKeepOut/M4: clock_trunk_w_branch_clock and clock_trunk_wew_branch_clock at 666.193 78.624 um (three)

The shapes around them were read from E13's databases with OpenROAD (the instances, the supply wires and vias,
and the trunk's pieces in a window of 0.7 um):

- The three M3 markers lie at the output pins of the root and of two branch buffers (BUFx16f, flipped about x, so
  that VDD's rail runs along the cell's bottom edge at y = 78.57 um). The output pin's access point, 0.35 um into
  the cell, stands under a VDD strap on M5 (for the root, x = 1097.712 to 1097.832 um). The grid joins each M5
  strap to every rail of its net by a stack of VIA23, VIA34 and VIA45 under the strap, whose pads reach
  y = 78.584 um on M2 and M3 there. The climb's VIA23 at the access point (y = 78.615 um) and its M3 stood beside
  that pad, closer than M3's spacing. With BUFx24 (R12) the output pins' access points fell elsewhere.
- The short is between two abutting trunk buffers: ``clock_trunk_wew_branch`` (BUFx16f, x = 665.064 to 666.252 um)
  and ``clock_trunk_we_repeater_1`` (BUFx12f, from x = 666.252 um). The branch's output climbs toward its right and
  the repeater's input toward its left, each from an access point 0.054 um from the other, and the script put both
  climbs on the M4 track nearest to their access points, so that the two M4 pieces overlapped. The script had no
  test of one climb against another; with R12's cells no two trunk buffers abutted.

The trunk script (``flow/jablonec_thp/backend/trunk_wires.tcl``) now chooses every buffer pin's climb against what
it would meet:

- It collects the pads of the supply vias (VIA23 to VIA45) within 12 um of the trunk's row, and keeps a climb's
  M3 and M4 pieces 0.04 um from them and its M2 piece 0.018 um (M2's spacing). Where the access point's own M3
  track is not clear, the M2 landing runs on toward the climb's side to the first clear M3 track.
- It keeps every M3 and M4 piece 0.1 um along its layer and one track across it from another net's pieces, and
  every M2 landing 0.05 um, and takes the nearest clear M4 track (up to four tracks away) and the first clear M5
  column beyond it.
- It stops the flow with FLW-0943 when no clear climb exists within 16 M3 tracks.

Drawn on E13's placement (the script sourced on E13's global-route database with OpenROAD, two threads, before
the flow ran it), four climbs move off their access point on M2: the root's and the ``ww`` and ``eee`` branches'
outputs by 0.108 um (E13's three M3 markers) and the ``w`` branch's output by 0.216 um, whose access point stands
0.028 um in x from a VDD via stack's pad (x = 536.122 um): within the script's 0.04 um, though E13's sign-off run
did not flag it. The branch ``wew``'s output climbs to an M4 track two tracks above the repeater's input climb, whose own
track it would have met. No other climb changes.

Experiment E14: the climbs on R12's placement
---------------------------------------------

E14 ran the committed top flow from its clock-tree stage in E13's build folder (R12's placement around T11's
database), at the flow's eight threads and low priority beside the clean run's tile, from 22:56 to 00:11 UTC. The
trunk script drew the climbs as in the test above. Its figures, from the flow's logs:

- ECO stage: setup +37.2 ps and hold +4.5 ps before it (10 ps hold margin), 42 cells added on 84 nets; the final
  stage reads setup +44.5 ps at SS and hold +8.0 ps at FF (E13: +44.4 and +8.0).
- Tile clock pins at SS 309.5 to 312.8 ps (west 310.0 to 311.1, east 309.5 to 312.8), at FF 232.5 to 235.5 ps
  (E13: 309.4 to 312.7 at SS); the top's registers 9.0 ps after the tiles' registers at SS and 8.1 ps at FF.
- ``signoff run signoff/jablonec_thp.toml --only routing,lvs`` on its final database (four threads, 00:13 to
  00:22 UTC)::

      PASS  routing      5 of 5 items passed, 334 s
      PASS  lvs          7 of 7 items passed, 508 s

  E13's run of the same checks failed both (routing 3 of 7, lvs 6 of 7). The detailed router's own count ended
  at 0 in both E13 and E14: it does not report the fixed trunk's shapes, so only sign-off's routing check shows
  them.

E14 was not signed off whole, and its flat timing was not run: the clean run below builds the same flow from a
clean checkout.
