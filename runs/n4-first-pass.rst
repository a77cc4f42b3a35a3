Four-column derivative: first synthesis, placement and full pass
================================================================

``bfw_n4`` is release 2.1's sources at ``N_ANT`` = 4 behind the wrapper
``bfw_n4`` (instance ``u_bfw``), laid out by ``make n4_gds`` with the
settings in ``flow/n4/settings.tcl`` and the stages in ``flow/n4/`` at 6
threads, and judged by ``signoff/bfw_n4.toml``. This record covers its first
synthesis, the floorplan and placement trials, and the first full pass with
every sign-off check in both modes. The layout of the pass was built at
commit 1a5685e (final DEF sha256 fde134c63fa2, GDS f4da87e8bbfb). An earlier
layout (N3 below) came out byte for byte from two build folders.

First synthesis and size
------------------------

The frozen synthesis script with ``TOP=bfw_n4`` (``make n4_synth``) gave
29,291 cells, 6,966 of them registers, 150 clock gates and 9 macros, in
17,002.6 um2 with the macros (4,362.3 um2 of cells), and 6.4% SLVT. Release
2.1's eight-column synthesis of the same sources gave 51,885 cells, 11,370
registers, 229 clock gates and 18 macros (7,580 um2 of cells). Sign-off's
size check reads 29,282 cells against its 1.5 x 88,000.

Each unit's cells were counted on the globally placed layouts (synthesized
cells after the scan swap, which replaces flip-flops one for one, and the
spare cells), with ``scripts/unit_picture.py`` (``--prefix u_bfw.`` on the
derivative). The eight-column column is release 2.0's layout, whose sources
differ from release 2.1's in the register block's flags alone.

.. list-table:: Cells by unit after global placement
   :header-rows: 1

   * - unit
     - ``bfw`` (release 2.0)
     - ``bfw_n4``
   * - section ingress
     - 1,913
     - 1,904
   * - decompressor
     - 7,134
     - 4,500
   * - beam table
     - 742
     - 603
   * - expander
     - 1,526
     - 1,216
   * - weight banks, half 0
     - 2,912
     - 2,940
   * - weight banks, half 1
     - 2,905
     - 0
   * - apply control
     - 631
     - 579
   * - MAC columns 0 to 3
     - 4,148, 4,093, 4,135, 4,135
     - 4,225, 4,084, 4,127, 4,070
   * - MAC columns 4 to 7
     - 4,123, 4,073, 4,114, 4,101
     - none
   * - register block
     - 886
     - 887
   * - synthesis buffers
     - 4,819
     - 2,596
   * - spare cells
     - 1,211
     - 698

Half 1 of the banks and columns 4 to 7 are gone, and the decompressor and
expander shrink with the antenna count, so the derivative keeps none of the
eight-column logic. The floorplan check also holds it to nine macros.

Floorplan and placement trials
------------------------------

The die was first set from the synthesis area at 214.272 x 142.56 um. The
first placement gave 18,229 um2 of cells, taps, spares and macros, 59.7% of
the die, so the rule of the plan (Four-column derivative, Die) gives the same
outline, which is now fixed. The whole flow to GDS takes 6.5 to 9.5 minutes at
6 threads.

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - change
     - result
   * - N1
     - one macro row north, pins by script, south pins spread evenly on M3
     - placed WNS -10.0 ps (TNS -43.7 ps, ideal clocks) at a MAC column's
       multiplier; router left 11 violations, 9 of them M3 shorts between
       south pins and VSS, and the ECO stage stopped on them
   * - N2
     - south pins moved off the M5 strap pairs, whose via stacks take M3
       down to the rails at the edge
     - routed clean; sign-off setup +15.5 ps, hold +2.4 ps, IR 1.09%, and
       its layout checks passed; but the pins took the ports in the
       database's order, which put the antennas' bits apart over the whole
       east range, so the four column fences overlapped, and the global
       route overflowed 5 edges (7 in its first pass)
   * - N3
     - bus bits in index order, so each antenna's 32 pins stand together
       and each column's fence follows them
     - placed WNS +22.5 ps, routed clean, 0 overflowed edges after the
       repair (3 in the first pass), the flow's setup +14.8 ps and hold
       +2.3 ps; sign-off's whole run passed 28 checks (all but the record);
       but the own checks found the SRAM clock window missed at the east
       end (g3 leads 70.7 ps at SS and 33.2 ps at FF, against 70 and 40)
       and 11 registers of other units in the first pair's channel
   * - N4
     - the SRAM row net split at the die's middle, a row buffer for each
       half
     - leads evened out (65.1 to 79.3 ps at SS) but fell at every macro,
       all nine under 40 ps at FF; dropped
   * - N5
     - the row net whole again, and two ``BUFx4`` in front of the register
       tree's root, put in once the tree is built (put in before it, the
       tree builder kept the same mean arrival); pair-channel fences
       closed to other units' cells during global placement
     - leads 124.6 to 148.0 ps at SS and 64.0 to 85.7 ps at FF, inside the
       window; mean ``clk_core`` arrival 297.3 ps at SS; placed WNS
       +22.4 ps; 2 overflowed edges after the repair (4 before); routed
       clean; 5 layer registers of the apply control and the expander
       still in the first pair's channel
   * - N6
     - N5, with registers of other units moved out of the pair channels
       after global placement
     - 4 moved, 2 came back at legalization, and placed WNS fell to
       +10.1 ps; dropped

The tree is shallower than the block's (mean ``clk_core`` arrival 250 ps at
SS against 309.5 ps), so the SRAM branch, which leaves the port beside the
root and runs 140 um north to the row, reached the macros only about 100 ps
ahead of the registers once the tree was built and about 70 ps once routed.
The plan's review had asked for this lead to be read on the derivative's
own tree (Q2). The delay in front of the register tree raises every lead by
the same amount and costs no macro path: the read hold at SS, which binds
the window from above, keeps 14.7 ps at BT0.

The five layer registers feed every pair's layer select, and the placer
keeps them at the first pair's channel, which opens on the west units,
although that channel's fence is closed to them during global placement.
The floorplan check names them as known exceptions for this pass
(``scripts/n4_checks.mk``) and fails on any other stranger; moving them
out costs 12 ps of placed slack (N6). They are left to the derivative's
closure.

N5 is the layout of the first full pass. The chains hold 412 or 413 flops on
``clk_core``, 1,091 on ``clk_fh`` and 95 on ``clk_reg``. The unit picture
(``doc/n4_placement_units.png``, drawn by ``make n4_pictures`` from N5's
routed layout) shows the west units under BT0 and
the first pair, and the four columns over the band's east half, each
reaching its output fence on the east edge.

First full pass
---------------

``signoff run signoff/bfw_n4.toml`` on N5 (whole run, both modes) ended
SIGNOFF OPEN with 28 checks passed and only ``record`` open, since the
derivative is not released and ``runs/signoff.csv`` has no row for it
(listed in ``signoff/pending``). That run had no fault listed; the 15
faults of the own checks were then added and ``signoff run
signoff/bfw_n4.toml --only faults`` passed 15 of 15: each own check passes
on the layout's copy and fails with its message on a damaged one. Three of
them failed on their first listing (the reset faults damaged the patched
copy, which the sources' stage then wrote again, and ten times the SRAM
clock wire's resistance left the lead inside the window), and now damage
the sources and the patch, and a hundred times the resistance.
``runs/signoff-excerpt-n4.txt`` holds the report's summary lines.

.. list-table:: Figures of the first full pass against the specification's targets
   :header-rows: 1

   * - figure
     - target
     - ``bfw_n4``
   * - setup WNS at SS (``func``)
     - met
     - +14.7 ps
   * - hold WNS, worst corner
     - met
     - +3.27 ps
   * - ``clk_core`` skew, largest over corners
     -
     - 29.6 ps (port skew 11.1 ps, at most 35)
   * - static IR drop, worst rail
     - 3%
     - 1.07%
   * - RE rate and latency
     - 176 M RE/s, 21 cycles
     - 176.3 M RE/s, 17 cycles
   * - SLVT share
     - 25% or less
     - 8.1%
   * - power at TT on the workload
     -
     - 78.9 mW
   * - standard-cell area, placed cells
     -
     - 5,500.3 um2, 33,902 cells (698 spare, 418 hold cells)
   * - die
     - 3:2, 60% at first placement
     - 214.272 x 142.56 um, 30,546.6 um2, 59.7% (59.8% routed)
   * - global-route overflow
     - at most 3 edges (release 2.0's)
     - 2 edges after the repair, 4 before
   * - DRC, router violations
     - none
     - none judged (66 of 330 windows drawn), 0 router violations
   * - SRAM clock leads
     - 70 to 155 ps at SS, 40 to 150 ps at FF (plan)
     - 124.6 to 148.0 ps, 64.0 to 85.7 ps
   * - reserved-track coupling counted twice, setup at SS
     - at least +10 ps (release 2.1's)
     - +14.0 ps
   * - equivalence of the routed netlist (flow's own proof)
     - proved
     - equivalent

The own checks (``make n4_own_checks``) passed on N5: global-route overflow,
floorplan and scan targets (with the five known exceptions above), scan
shift through 16 chains and 6,966 flops, the four-state reset run with the
flags, SLVT share, GDS layers and reserved tracks, track use of M5 to M7
(M7: 37.4% power, 33.5% reserved, 1.9% signal), the SRAM clock window, the
spare cells (69 groups, reach 18.2 um against 20) and the reserved-track
timing.

Sign-off's ``drc`` check draws 66 of the die's 330 windows, so 264 windows
of the derivative were not checked by this run. The mutants check passed
with three survivors, each reachable only with a timing the model cannot
name (a fronthaul reset while the FIFO is full, the core reset's release
moved within its allowed 200 ns, and the cycle in which the FIFO's write
side is itself in reset).

Continuous integration
----------------------

``make ci`` now runs the block's chain (``ci_block``, at 8 threads) and the
derivative's (``n4_ci``, at 6) side by side, each logging to its own file.
From a clean clone of commit 94faa40 with an empty home folder, ``.ci/run``
passed in 39.3 minutes, against the aim of about 30, while a sign-off
faults run (ten minutes, mostly on one core) shared the machine and its last
four minutes overlapped the start of a clean ``make signoff``. The derivative's chain ended after 21 minutes (its sign-off
source checks took 2.5 minutes, its layout 10). The block's chain is the
long pole: its layout ended after 16 minutes, then its own checks, its
equivalence proof and sign-off's layout and timing checks (7.5 minutes) and
release 2.1's part (9 minutes) ran one after another, all slower for the
derivative's chain beside them. The block's chain alone took about 27
minutes before. The aim is missed by about 9 minutes, and release 2.1's
source checks, which need no layout, are the first candidate to move to the
derivative's side.

Releases 2.0 and 2.1 from a clean checkout
------------------------------------------

In a clean clone of commit bc03a44 (the derivative's scripts as they stand
at the end of this pass; later commits change records and documents only),
with an empty build folder, ``make signoff`` rebuilt release 2.0's layout
(final DEF aabf989a3c14, GDS b2e92cad05b6) and release 2.1's ECO on it
(final DEF a00d5489da3f, GDS 1c722c884819), byte for byte the recorded
ones. Sign-off of ``signoff/bfw.toml`` ended SIGNOFF PASS (30 checks) and
of ``signoff/bfw_status.toml`` SIGNOFF PASS (31 checks, the frozen check,
11 faults and the record included). Both releases' reserved-track timing
(coupling counted twice, at least +7.4 and +10.0 ps), own checks and
hand-off LEFs against release 1.3's pin table passed, and so did release
2.1's property check with its nine planted faults.
The derivative's layout, built from the same clone beside the releases'
sign-off, came out byte for byte as above (final DEF fde134c63fa2, GDS
f4da87e8bbfb).
The derivative's part of the same ``make signoff`` then ran its whole
sign-off with the faults listed: SIGNOFF OPEN, 29 checks passed (the faults
check 15 of 15) and ``record`` open as listed, and its own checks passed
(0 of 10 failed). ``make signoff`` ended with exit 0 after 142 minutes, its
layouts built from scratch and the derivative's built beside the releases'
sign-off.
