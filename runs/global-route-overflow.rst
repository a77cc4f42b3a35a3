Global-route overflow in the central channel
============================================

The layout of 4e3d222 ended global routing with 11 gcell edges one track
over the derated capacity (adjustment 0.25), all horizontal and all in the
central channel between x = 175 and 203 um. Detailed routing was clean.
East of the pair 2 channel the W1 to W2 buses of pairs 0 to 2 of both rows
cross the channel to the W2 fences, and the multiplier pipeline of MAC
column 2 had settled in the same stretch (x = 130 to 200 um, the yellow
unit in the placement picture). One M5 strap pair, at x = 178.5 um, stands
wholly under an M7 strap there, and most of the edges lay in its gcell
column.

We went at both causes. The channel maps before and after are
``pictures/congestion_channel_before.png`` and
``pictures/congestion_channel_after.png`` (``make congestion_picture``,
with the router's own edges as green squares; the colour scale uses an
estimated capacity, since the router gives no capacity per gcell).

Straps
------

The stacked vias from an M5 strap down to the rails take M2 and M4 tracks
at every row, and the crossing needs those tracks. The power grid stage now
cuts out of the channel every strap pair that stands wholly under an M7
strap (four pairs, one every 89 um) and every second pair between the
pair 2 and pair 3 channels (x = 169 to 202 um), with their vias and via
landings. The channel's rails are then fed from pairs at most 5.4 um apart.
Sign-off's ir check read the same drop as before (1.12%), and its grid
check passes.

MAC column 2
------------

Three ways of keeping column 2 out of the channel failed, because each
changed far more than the one column:

- A fence over the whole east region for the bodies of all eight columns,
  with their logic cones to a depth of 24, moved 37,444 cells. Global
  routing then overflowed on 7,490 edges, most of them on M6 over the
  macros at x = 180 to 220 um, and WNS at global route was -51.7 ps.
- The same fence with cones to a depth of 4 left the deeper multiplier
  logic outside it, and 9,365 nets had to cross the macro field. Global
  routing stopped (GRT-0116).
- A placement blockage over the crossing during global placement only
  moved column 2 to the east region, but the crossing overflowed on 1,775
  edges and WNS at global route was -45.6 ps.

In every placement left free, the east region held seven columns and
column 2 took the channel. It stays there.

Results
-------

.. list-table:: Global routing, central channel (edges over capacity)
   :header-rows: 1

   * - layout
     - change
     - first route
     - after repair
   * - 4e3d222
     - none
     - 11
     - 11
   * - trial B
     - straps wholly under an M7 strap (49 single straps)
     - 5
     - 4
   * - trial, fence
     - east-region fence for the column bodies, cones of depth 24
     - 7,490
     - not run
   * - trial A
     - the same fence, cones of depth 4
     - routing stopped
     -
   * - trial C
     - crossing blocked during global placement, with trial B's straps
     - 1,775
     - 1,297
   * - trial D
     - trial B's straps and every second strap over the crossing
     - 3
     - 3
   * - trial F
     - whole pairs only: under M7, and every second pair over the crossing
     - 8
     - 9
   * - trial G
     - two pairs of three over the crossing
     - 6
     - 8
   * - 91042db
     - trial F's straps, with the new clock trunks and an SRAM branch with
       pair buffers
     - 6
     - 9
   * - 89053ba
     - the same, the SRAM branch without pair buffers (signed off)
     - 4
     - 4

Trial D cut single straps of a pair, which left one rail 10.8 um from its
nearest strap, and its pairing was an error in the script. We kept the
whole-pair rule. The overflow now sits at x = 175, 191.5 and 202.4 um in
the channel, wherever a strap pair is left in the crossing: the crossing's
demand is at its capacity, and the edges follow the remaining via stacks.
Detailed routing is clean (0 violations), so the edges stay on the pending
list, with 4 on the signed-off layout and 3 as the best figure (trial D). The next step is room for column 2 that the
outline does not give today, for example its own band in the east region
at the cost of the output strips' spacing.

Release 1.1
-----------

The synthesis clock gates of release 1.1 changed the placement, and a MAC
column settled in the crossing itself (x = 140 to 195 um). With the strap
pattern of release 1.0 global routing then ran 29 edges over, one at each
strap pair left in the crossing, and the hold repair changes alone had
given 3. Each trial below is the release 1.1 flow with one change, run to
global routing from the floorplan (runs on 2026-12-25, scratch builds from
the working tree at 12b4960).

.. list-table:: Global routing with the synthesis clock gates (edges over)
   :header-rows: 1

   * - change
     - edges
   * - release 1.0 strap pattern (every second pair over the crossing cut)
     - 29
   * - one pair in four left over the crossing
     - 47
   * - target density 0.55, 0.58, 0.66, 0.70 (0.62 in the flow)
     - 290, 153, 109, 443
   * - partial placement blockage over the crossing, 40% and 55%
     - 49, 23
   * - 55% blockage with every pair over the crossing cut
     - 10
   * - one pair left in the middle of the crossing
     - 14
   * - pairs left at both ends of the crossing
     - 10
   * - every pair over the crossing cut
     - 4, with 3.2% static drop (limit 3%)
   * - only the pair at the crossing's east end left (release 1.1)
     - 4, with 2.4% static drop

Every strap pair left in the crossing again drew edges, as the record
above found. Only the pattern with none, or with the east pair alone, gave
as few edges as release 1.0, and sign-off's ir check rules out none: its
drop peaked at x = 187.4 um, in the middle of a 35 um stretch of rails fed
from its ends. The release 1.1 layout has 4 edges, at x = 167, 185, 187
and 197 um, so the count has not grown, and detailed routing is clean.
Placement density and a blockage over the crossing moved the column but
not the demand. The pending row stays with 4 edges and the best figure of
3.
