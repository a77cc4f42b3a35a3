Release 2.0 spin
================

Release 2.0 is a full spin of the block from the RTL with the antenna mute
change folded in, on release 1.3's outline and pins, with spare cells for a
later fix in metal alone. The plan is the implementation plan's Release 2.0
section, and its review findings are in the design review table (F1 to F5,
S1 to S11).

Runs: on 2026-12-26, on 8 threads, from synthesis to GDS by ``make gds``
(about 10 minutes), in the working tree and in copies of it with one
change each. Overflow is the count of gcell edges over the derated
capacity in the global route stage's first pass and after its repair's
reroute (``scripts/route_overflow.py``). Timing in the trials is the flow's at
global route; the figures of the release candidate are sign-off's.

Sources
-------

``rtl/``, ``model/`` and the four-state run took release 1.3's
``rtl.patch``, ``model.patch`` and ``xcheck.patch`` as they stood. ``rtl/``
then equals the patched copy of the clean release 1.3 build (commit 8aaf2bb)
file for file, and so do ``model/`` and ``scripts/xcheck.sv``. The bench
cases that ``model/gen_cases.py`` writes from the folded model equal that
build's patched cases byte for byte (``diff -r`` of the twelve cases, exit
0). ``design.json`` keeps main's paths.

Spare cells as built
--------------------

The spare stage (``flow/spares.tcl``) placed 120 groups, fixed, before
global placement, and ``make check_spares`` holds the final layout to the
plan and to the placed layout's list of them:

.. code-block:: text

   count and mix: PASS 120 groups (west 24, east 48, channel 24, pair channels 24),
     1211 cells of 1211 expected, 149.23 um2, 10 or 11 cells a group,
     channel groups kept clear of the M5 straps at x = 184.188
   places: PASS 120 of 120 groups checked for one row, abutment and FIXED status
   ties: PASS 120 tie nets, 2433 inputs tied, 1091 outputs open
   clocks: PASS 131 of 131 flip-flops traced to their clock ports, 131 on leaves:
     clk_core 120, clk_fh 8, clk_reg 3
   placed against final: PASS 1211 spare cells in 6_detailed_place.def, 1211 in final.def
   reach: PASS 11366 registers, farthest u_banks.g_row[1].u_row.g_pair[0].write_word[57]$_DFF_P_
     at 18.25 um from spare_108 (limit 20 um)

The 149.23 um2 are 1.6% of the standard-cell area. Each spare flip-flop
joined, after the tree, the leaf whose register stands nearest to it; the
farthest stands 24.7 um from the nearest register of its leaf. The two
channel groups that fell within 6 um of the bus crossing's M5 strap pair
(x = 184.2 um) stand 6 um from it.

The check was seen failing on copies of the final DEF with one spare
removed, one resized from ``NAND2x2`` to ``NAND2x1``, one taken from LVT to
RVT, one moved by a site, one input taken off its tie net, and a
``clk_fh`` spare put on a ``clk_core`` net; sign-off's faults check plants
the first two on every run. The overflow check (``make route_overflow``)
was seen failing on the T2 log (38 edges), on a log cut short, and on a
copy with the edge count raised to 9.

Closure trials
--------------

The first placed trial put the spare groups on the plan's pattern with the
flip-flops off the chains and global routing overflowed 99 edges, almost
all of them in the central channel between x = 195 and 215 um, where the W1
to W2 buses cross it. A run without any spare cell still overflowed 32
edges there, against 3 for release 1.2: the mute bits travel with the delay
line along the channel and fan out to the columns at its east end, and
synthesis from the folded RTL placed more column logic in the crossing
(1,951 cells in x = 195 to 222 um against 1,652 for release 1.2).

.. list-table:: Trials (overflow: full route, then after repair)
   :header-rows: 1

   * - trial
     - change
     - overflow
     - setup at GR (ps)
     - outcome
   * - T1
     - plan's pattern, spare flip-flops off the chains, joined to leaves
       after the tree
     - 99
     - +15.7
     - crossing congested; rejected
   * - T2
     - no spare cells
     - 38, 32
     -
     - the mute change alone overflows the crossing
   * - T3
     - no channel groups east of x = 199 um
     - 36, 31
     -
     - spares east of the crossing add most of T1's excess
   * - T4
     - T3 with the crossing's M5 straps cut to the last pair's channel
     - 19
     -
     - edges move west along the channel
   * - T5
     - T3 with the crossing held to 50% of cells in global placement
     - 0, 0
     - +16.0
     - the density limit clears the crossing
   * - T6, T7
     - T5 with T4's straps, without and with every channel group
     - 1, 1
     - +31.8, +21.8
     - T4's straps gain nothing and raise the drop; dropped
   * - T8
     - T5 with every channel group
     - 4, 7
     - +17.4
     - groups beside the crossing's kept strap pair (x = 197.3 um) add
       the edges
   * - T9
     - T8 without the groups within 6 um of that pair
     - 3 (west region)
     - +30.0
     - taken into the first candidate
   * - T10
     - T9 with the spare flip-flops on the chains, clocked from the ports'
       nets before the tree (review S2, S7)
     - 4, 4
     - +8.0
     - edges again beside the kept pair
   * - T11
     - T10 with the crossing's kept strap pair at its middle (x = 184.2
       um) instead of its east end
     - 0, 0
     - +15.6
     - farthest register 20.41 um from a group, over the reach
   * - T12
     - T11 with the groups beside the pair moved out to 6 um instead of
       dropped (review S5)
     - 3, 4
     - +13.8
     - reach 18.25 um; release candidate
   * - T13
     - T11 with the straps of the last pair's channel mouth cut too
     -
     -
     - the power grid check failed: the rails between that pair's
       macros lost their feed

The first candidate (T9, spare flip-flops off the chains and joined to
leaves after the tree) passed sign-off's placement, power, slack, clocks
and IR checks: 154.9 mW, 9,574.0 um2, setup +14.1 ps, hold +2.3 ps,
``clk_core`` skew 31.6 ps, drop 1.52%. The review then put the spare
flip-flops on the chains and their clock pins on the ports' nets before
the tree (S2, S7), which T10 to T12 built.

On T12 sign-off's electrical check found ``scan_out[2]`` driven by a spare
flip-flop with no buffer: the chain ended on a spare, whose ``dont_touch``
kept the port buffer out. With the chain ends kept off the spares, sign-off
read setup +13.4 ps at SS where the flow read +11.8 ps after the routed
ECO's second round, and three pins at 334 ps of slew against 320 ps: an
``INVx1`` that power recovery took to RVT drove a net that rerouting had
made 90 um long, and the second round repaired setup and hold only. The
routed ECO now repeats its round, with slew repair, while setup is under
14 ps, hold under 0.5 ps or a slew over the limit, up to three rounds.

Sign-off's whole run of that layout then failed two checks that only the
spare flip-flops caused. Its equivalence check left the next states of 4
of the 131 spare flip-flops undecided (3 on the layout before), where it
had proved all of them off the chains; the routed netlist's own proof by
the flow passed. And the ``clk_core`` spread at SS was 38.3 ps against the
35.5 ps goal: as sinks of the tree, spare flip-flops stood at both ends of
it, the latest one (``spare_117_dff_0`` in pair channel g3) 3.8 ps after
the next register. So the spare flip-flops went back off the chains, and
they leave the ports' nets while the tree is built and then join the leaf
whose register is nearest, among the ``clk_core`` leaves that clock no
register within 5 ps of either end of the spread (T14 and T15).

.. list-table:: Trials after the review
   :header-rows: 1

   * - trial
     - change
     - overflow
     - outcome
   * - T14
     - T12 with the spare flip-flops off the chains again, still sinks of
       the tree
     - 2, 7
     - sign-off's equivalence check passes
   * - T15
     - T14 with the spares out of the tree and joined to leaves after it
     - 0, 3
     - sign-off's whole run: 28 checks passed, skew 25.3 ps; but the
       hand-off LEF failed release 1.3's pin table
   * - T16
     - T15 with every signal pin placed from release 1.3's pin table
     - 4, 6
     - pins as release 1.3's; overflow over the target
   * - T17
     - T16 with the M5 strap pair just east of the crossing cut from the
       channel, where an edge stood in most trials
     - 6, 7
     - the edges move to the next pair; dropped
   * - T18
     - T16 with 100 congestion iterations for the router
     - 4, 6
     - the router stops at its tenth iteration either way; dropped
   * - T19
     - T16 with the spare groups kept 6 um from every strap pair of the
       crossing up to the W2 fences (the group at x = 202.2 um moves to
       196.8 um)
     - 4, 3
     - release candidate

T15's hand-off LEF failed the comparison with release 1.3's pin table: the
pin placer, given the new netlist, had moved 233 pins (the ``ant_data``
bits of columns 2 to 7 by up to 4.5 um along the east edge). The
floorplan now places every signal pin from the table, and with release
1.3's pins no variant reached T15's figure. The target counts the global
route that detailed routing follows, after the stage's repair, as release
1.2's 3 edges were counted; the route's first pass is given beside it.

Reserved-track coupling
-----------------------

The first release layout (T19, commit 0908589, ``final.def`` sha256
1b69931bba69) passed sign-off, also under ``--release``, but missed one
target that only the project's own check measures: with the coupling to the
chip's reserved M7 tracks counted twice, setup at SS was +6.9 ps against
release 1.3's +7.4 ps (``make reserved_timing``; +9.9 ps counted once,
+10.5 ps on empty tracks in the same timer). The worst path ran from
``u_expander.write_bundle[6]`` in the west region to
``u_banks.g_row[0].u_row.g_pair[3].write_address[6]`` through three
``INVx1`` and a ``BUFx2`` over some 360 um of wire; the net behind the
second inverter runs 120 um up the pair channel on M5 and 38 um on M7
beside the reserved tracks, with 1.87 fF of its 21.4 fF coupled to them.
The write-address and slot-select registers of row 0's pairs lost 27 to
28 ps with the coupling counted twice, the most of any endpoint. Cause:
the routed ECO repaired setup and recovered power on empty tracks, so it
took these paths down to its 14 ps floor and the coupling took back more
than that.

Attempt 1 (commit a5b80a5): the routed ECO times setup at SS on the
coupling that the check counts. Each of its extractions also extracts a
copy of the DEF with a wire on every reserved track, every coupling kept,
and grounds each coupling of a block net to those wires at twice its value
(``scripts/fold_reserved_coupling.py``); hold at FF reads the DEF as it
is. The earlier stages are unchanged, so the layout up to detailed routing
is T19's. Setup repair, power recovery and the rounds' floor then hold
these paths as they hold the others. Timed on release 2.0's first layout,
the folded SPEF gave the check's +6.90 ps at the same endpoint, so the ECO
sees what the check judges.

.. list-table:: Attempt 1 against the first release layout
   :header-rows: 1

   * - figure
     - first layout (0908589)
     - attempt 1 (a5b80a5)
   * - setup at SS, coupling x 2 (own check)
     - +6.9 ps (row 0 pair 3's write address)
     - +13.1 ps (``g_column[6].u_column.g_part[1].m1_row0[10]``, MAC
       column 6)
   * - setup at SS, coupling x 1 / empty tracks (own check)
     - +9.9 / +10.5 ps
     - +13.0 / +13.2 ps
   * - sign-off with grounded wires on the reserved tracks: setup, hold
     - +12.6, +1.4 ps
     - +14.3, +1.06 ps
   * - sign-off: setup at SS, hold
     - +13.2, +1.3 ps
     - +14.3, +0.96 ps
   * - power on the workload
     - 154.9 mW
     - 154.9 mW
   * - standard-cell area, placed cells
     - 9,550.6 um2, 59,879
     - 9,551.8 um2, 59,880
   * - hold cells
     - 435
     - 435
   * - ``clk_core`` skew
     - 29.6 ps
     - 28.6 ps
   * - the ECO's rounds
     - 3 (setup 9.2 and 10.8 ps before rounds 2 and 3)
     - 3 (coupled setup 5.9 and 11.9 ps before rounds 2 and 3, 13.1 ps
       after)

The endpoints that lose most to the coupling are still row 0's write
addresses (up to 30.5 ps), but their paths now keep 44 ps and more with
it. The target was met at the first attempt, so no second one was made.

Figures
-------

Sign-off's recorded run of the release layout (commit a5b80a5, ``final.def``
sha256 aabf989a3c14) ended SIGNOFF PASS with 29 checks passed
(``runs/signoff-excerpt-2.0.txt``, worst paths in
``runs/paths-excerpt-2.0.txt``). Cells, area and power are given with the
spare cells and without them; sign-off's power check gives the spare cells
0.12 mW on the workload (the clock pins of the 131 flip-flops), and the
group table of ``make power_table`` is in ``build/power``.

.. list-table:: Release 2.0 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (ECO)
     - release 2.0
     - target
   * - placed cells
     - 59,270
     - 59,880 (58,669 without the 1,211 spares)
     -
   * - standard-cell area (um2)
     - 9,434.7
     - 9,551.8 (9,402.6 without 149.2 of spares)
     - 9,629.2, and 9,670 in all
   * - power on the workload (mW)
     - 155.0
     - 154.9 (154.8 without the spares)
     - 156.4
   * - setup WNS at SS (ps)
     - +13.3
     - +14.3
     - +10
   * - hold WNS, worst of SS and FF (ps)
     - +1.9
     - +0.96
     - met
   * - hold cells
     - 453
     - 435
     - 1,000
   * - ``clk_core`` skew, largest over corners (ps)
     - 33.1
     - 28.6
     - 35.5
   * - mean ``clk_core`` arrival at SS (ps)
     - 310.4
     - 309.5
     -
   * - port registers from the mean (ps)
     - 12.7
     - 14.2
     - 35.45
   * - SRAM clock leads at SS and FF (ps)
     - 99.3 to 125.2, 49.6 to 72.9
     - 105.1 to 124.4, 55.8 to 73.9
     - inside 70 to 155 and 40 to 150 by 5
   * - clock-tree buffers
     - 806
     - 772, 144.1 um2
     -
   * - static IR drop, worst rail
     - 2.20%
     - 1.04%
     - 3%
   * - SLVT share of cells
     - 6.7%
     - 6.8%
     - 25%
   * - overflowed gcell edges
     - 0 in the ECO's incremental route (3 in release 1.2)
     - 3 after the stage's repair, 4 in its first pass
     - 3
   * - router violations
     - 0
     - 0
     - 0

The drop halved because the crossing's strap pair now stands at its middle,
so the crossing's rails are fed from pairs about 19 um apart instead of
29 um. The spare flip-flops keep 5 ps off both ends of the ``clk_core`` spread.
The routed ECO's earliest-leaf step found the earliest leaf only 1.2 ps
ahead of the next one (1.7 ps on the first layout) and left its driver as
it was.
