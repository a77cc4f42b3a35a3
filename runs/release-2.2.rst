Release 2.2: the port repair in the eight-column block
======================================================

Release 2.2 is release 2.1's function with the two port defects of
release 2.1 mended (design review, Port defects of release 2.1; plan, Port
repair), laid out and signed off at eight columns. Its sources are
``build/repair/src``: ``rtl/`` with the event flags' patches in ``eco/``
and the port repair's in ``repair/`` (``make repair_sources``). ``ID``
moves to 0xBF70_0400 + ``N_ANT`` (0xBF70_0408, and 0xBF70_0404 in
``bfw_n4``), so that software can tell the repaired block from release
2.1. ``signoff/bfw.toml`` signs it off.

New run, not an ECO
-------------------

The repair adds the crossing's look-ahead (a five-level tree over 32
window places and a register), the decompressor's ``section_header`` and
``header_cut`` with their terms, and the expander's cut handling, and it
removes the expander's read inputs. On release 2.1's routed database that
would take well over release 2.1's limits (no cell changed, at most 150
rerouted nets), from 1,169 spare cells fixed in groups far from the
crossing. Release 2.2 is therefore a new run of release 2.0's flow on the
repaired sources, held to these limits:

.. list-table::
   :header-rows: 1

   * - limit
     - source
   * - the specification's locked eight-column limits
     - ``signoff/bfw.limits.toml``
   * - release 2.0's outline, macro places, reserved M7 tracks, power grid
       and 120 spare groups; release 1.3's pins, pin shapes and pin order
     - the flow's floorplan (unchanged), ``make handoff_pins``
   * - power at most 156.4 mW, standard-cell area at most 9,629.2 um2,
       ``clk_core`` skew at SS at most 35.5 ps
     - release 2.0's goals, kept in ``signoff/bfw.toml``
   * - setup at SS at least +10 ps; with the reserved-track coupling
       counted twice at least +10 ps (release 2.1's target)
     - plan, Release 2.0 Targets; ``make reserved_timing``
   * - at most 3 overflowed gcell edges after the global route's repair
     - ``make route_overflow``
   * - every own check (scan shift, four-state run with the event flags,
       SLVT share, GDS layers and reserved tracks, track use, SRAM clock
       window, floorplan, spare cells) and the property check of the event
       flags with its planted faults
     - ``make own_checks status_formal status_formal_faults``

Synthesis of the repaired sources gives 52,439 cells and 11,373 registers,
against release 2.0's 51,966 and 11,366: the four flag registers, the
look-ahead register, ``section_header`` and ``header_cut``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - 1. the flow unchanged, on the repaired sources (commit bfaedee)
     - final DEF 51ca410562e9, GDS 5a4b44137538
     - 26 overflowed gcell edges in the global route's first pass and 23
       after its repair (target 3); sign-off's slack, electrical and
       routing checks passed, setup +15.1 ps, hold +1.61 ps
   * - 2. write-data fence (commit 2ac42a4)
     - final DEF 2f8b3f7599f4, GDS cb867bfd01ae, the same from two runs
     - no overflowed edge, before or after the repair. Whole sign-off
       (``--record``): SIGNOFF FAIL, 28 checks passed, the goals check
       failed on the standard-cell area, 9,629.9 um2 against 9,629.2; 155.96
       mW, setup +14.6 ps, hold +2.75 ps. Own checks, the property check,
       the hand-off views and pins passed; coupling x 2 +14.0 ps
   * - 3. the ECO's power recovery at a 13.5 ps margin (a trial, not
       kept)
     - stopped after the ECO's sizing
     - one more register and 0.1 um2 more sized down than at 14 ps: the
       sizing is held by the slew aim, not by the slack margin
   * - 4. two passes of the ECO's logic sizing (commit d7a1d18)
     - final DEF cfe5aa50ab11, GDS 31f11b0b9642
     - the second pass sized 62 more cells down (1.1 um2); the recorded
       run below

The first layout's overflowed edges lay along the die's edges over the
beam-table and bank macros (16 on the south edge, 1 on the north edge) and
in the central channel east of the bus crossing (6). The nets on the south edge were the expander's
write-data bits of row 1 and the buffers between them: the placer had put
row 1's half of the write-data registers at the south edge (y from 4 to 84
um, median 13 um, against 8 to 80 and 22 um in release 2.0), and from there
each bit crossed the beam-table macro and the bank macros on M6, the only
horizontal layer over a macro, in the rows from the die's edge to the
macros' write-data pins, which the write-data and address buses already
fill. Over the bank macro at x = 102 um the global route carried 28
horizontal wires in the lowest 6 um of the die and 4 to 9 in the rows
level with the macros' read-data pins. The fence of run 2
(``flow/global_place.tcl``, Weight write bus) keeps each half of the
write-data registers in a strip 6 um wide beside the macros' west edge,
from the central channel 48 um into its row; the bus then crosses the
first macros level with their read-data end and drops to its registers in
the first pair channel. The gcells at 90% or more of their horizontal
capacity fell from 6,394 to 2,876. Congestion maps of runs 1 and 2:
``pictures/write_bus_congestion_before.png`` and
``pictures/write_bus_congestion_after.png``, with their counts in the
``.txt`` files beside them.

Run 2's area miss came from the repair itself: against release 2.0 the
standard cells grew by 78.1 um2 (other logic +43.5, rebuffers +19.2,
inverters +11.7, flip-flops +3.3), the layout without the fence by 25 um2
more. The ECO's power recovery sizes each logic cell down once, in name
order, to the smallest size that keeps 14 ps of setup and the slew at its
loads within 90% of the limit; run 3 showed that the slack margin does not
hold it back, and run 4 found the drivers whose loads had been sized down
after them.

The recorded run
----------------

``signoff run signoff/bfw.toml --record`` on run 4's layout ended SIGNOFF
PASS with 29 checks passed (frozen, antenna, rebuilt and levels do not
apply, and the record was written); ``signoff-excerpt-2.2.txt`` holds its
lines. On the same layout:

- ``make own_checks``: no overflowed gcell edge before or after the global
  route's repair; scan shift through 16 chains and 11,373 flip-flops; the
  four-state run with the event flags, 8 control outputs known; SLVT 6.9%;
  nothing above M7 and no block shape on a reserved track; track use; SRAM
  clock leads 105.7 to 125.0 ps at SS and 55.2 to 73.1 ps at FF (window 70
  to 155 and 40 to 150); floorplan check; spare cells (120 groups, 1,211
  cells, none changed since placement): all passed.
- ``make reserved_timing``: with grounded wires on the reserved tracks
  sign-off's slack check passed (+15.5 ps, hold +1.72 ps); with the
  coupling counted twice setup at SS is +14.0 ps (target +10), empty tracks
  +13.9 ps in the same timing, hold at FF +1.9 ps. The largest losses are
  38.5 ps on row 1's ``read_weights[98]`` (to +20.1 ps) and 33.7 to 36.1 ps
  on the pairs' ``read_address[1]``.
- ``make lookahead_timing``: the abort look-ahead on that coupled timing,
  +21.9 ps into ``u_ingress.u_fifo.abort_ahead`` (3 paths) and +31.3 ps
  through it (421 endpoints).
- ``make handoff_pins``: every view written and read back; the Liberty
  models within 4.76 ps of the flat block at SS and 4.47 ps at FF over 958
  port checks a corner, the stand-alone SDCs within 0.01 ps; the LEF
  against release 1.3's pin table: 295.488 x 196.56 um, 488 pins in the
  same order, 678 pin shapes.
- ``make status_formal status_formal_faults``: 33 of 33 properties proved,
  and each of the nine planted faults caught.
- ``make equiv_routed``: the routed netlist proved equal to the RTL.

.. list-table:: Release 2.2 beside release 2.1 (sign-off's recorded runs)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - synthesized cells, registers
     - 51,867, 11,370 (the patched RTL's synthesis)
     - 52,421, 11,373
   * - placed cells, standard-cell area
     - 59,880, 9,551.8 um2
     - 60,880, 9,628.9 um2 (goal 9,629.2)
   * - power on the workload
     - 154.9 mW
     - 156.0 mW (goal 156.4)
   * - setup at SS, hold
     - +14.3 ps, +0.86 ps
     - +15.7 ps, +1.87 ps
   * - coupling x 2
     - +10.9 ps
     - +14.0 ps
   * - ``clk_core`` skew, port registers from the mean
     - 28.6 ps, 13.9 ps
     - 33.7 ps (goal 35.5), 10.4 ps
   * - static drop, worst rail
     - 1.04%
     - 1.04%
   * - global route's overflowed edges
     - 0 in the ECO's incremental route (release 2.0: 3)
     - 0
   * - wire length
     - 596,465 um
     - 614,655 um
   * - coverage, mutants
     - 99.75% lines, 98.35% branches; 28 of 30, 18 of 20
     - 99.76% lines, 98.42% branches; 27 of 30, 19 of 20

The mutant check left four survivors: 7, the write select of row 0's
third pair held on, which only rewrites the last word while the pair is
idle; 12, the clock of FIFO entry 7's gate inverted, which captures the
entry half a cycle early; 94, the core reset's handshake term, which shows
only with resets shorter than 200 ns; and 21, the expander's write
suppression taking ``!write_pending`` for ``write_pending``, which carries
out the write that is pending when its slot becomes the reading slot. A
probe with a sweep of a one-bundle beam-ID section over 48 offsets before
its ``iq_first`` (``LAYERS`` 8, both simulators) found one offset where the
mutant differs from the repaired RTL: the bundle's new weights land in the
reading slot, with the section still counted late. The repaired RTL gives
the same antenna samples one offset later, uncounted, and the model cannot
place a write within one core cycle, so a case from the model cannot tell
them apart; the bench, which judges each output and each register read on
its own, cannot see the pair. The mutant stays as a listed miss.


Clean rebuilds
--------------

- CI on a clean clone of commit 1690c23 with an empty home folder
  (``.ci/run``): passed in 42.8 minutes, sharing the machine with a whole
  sign-off run; both layouts came out byte for byte (release 2.2
  cfe5aa50ab11 and 31f11b0b9642, ``bfw_n4`` 8f3276a2d17b and a59aabd74051),
  and the routed netlists of both were proved equal to the RTL.
- CI again on a clean clone of commit ffdec1a, which adds the look-ahead
  timing and the records: passed in 33.4 minutes beside sign-off's DRC
  draws, both layouts byte for byte.
- ``make signoff`` in a clean clone of commit de78ec1 with an empty build
  folder: both layouts byte for byte as above; release 2.2 SIGNOFF PASS (30
  checks, the record included, faults 10 of 10); its reserved-track timing,
  own checks, hand-off views and LEF pins, the property check and its
  planted faults passed; ``bfw_n4`` SIGNOFF OPEN (29 checks passed, faults
  15 of 15, the record pending until its release) and its own checks 0 of 10
  failed. The run took 88 minutes. ``make lookahead_timing`` came after that
  commit and was run on the working tree's layout, which is the same.
- ``signoff run signoff/bfw.toml --release`` on the same layout, at
  commit fdc926b with the documents of this record not yet committed:
  SIGNOFF PASS, 30 checks passed (the record among them; frozen, antenna,
  rebuilt and levels do not apply).

Cases on release 2.1's RTL
--------------------------

``make repair_bench_release21`` runs the block's twelve cases, generated
by the repaired model, on release 2.1's RTL (the event flags' copy without
the repair) in both simulators. The two runs that carry the defects' inputs
fail there, and three more fail only at the new ``ID``:

.. list-table::
   :header-rows: 1

   * - run
     - on release 2.1's RTL, both simulators
   * - ``reset_fh``
     - fails: first at the read of ``DROP_COUNT`` after the cut section
       that waits for a slot (0 where 1 is expected, 44.26 us), then
       ``STATUS``; the bench stops at ten errors
   * - ``slots``
     - fails: first at RE 3312 (line 9250 of the case), an antenna
       sample that differs from the model's; ten errors
   * - ``registers``, ``apply``, ``reset_core``
     - fail only at the reads of ``ID`` (0xBF70_0308 where 0xBF70_0408 is
       expected): 3, 1 and 3 errors
   * - ``workload``, ``sections``, ``rewrite``, ``overlap``, ``rate``,
       ``reset_reg``, ``reset_all``
     - pass

Each of these passes on release 2.2's sources (``make repair_bench``, and
sign-off's bench check).

What is open
------------

- Survivor 21 of the mutant check (above): a bench check that accepts
  either of two sets of results, or a property on the write enables of the
  reading slot, would catch it; neither is written.
- Sign-off's DRC deck checked 293 of the die's 600 windows in five draws
  (the recorded run and ``make drc_seeds`` with seeds 1 to 4), each with no
  judged marker; the other 307 are listed in
  ``drc-windows-unchecked-2.2.txt``.
- The derivative ``bfw_n4`` is not released (no release record, hand-off
  views or locked outline).
- Release 2.1's ECO script, its make rules (``eco/status.mk``) and its
  sign-off configuration stay in the tree outside the build and CI; they
  run at commit 1f5b49d.
