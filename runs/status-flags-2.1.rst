Release 2.1: STATUS event flags in metal alone
==============================================

Release 2.1 adds the four sticky event flags of ``STATUS`` and the new
``ID`` (interface specification, Event flags) as a change in metal alone on
release 2.0's routed database. The plan is the implementation plan's section
on the event flags, and its review findings are G1 to G4 and P1 to P8 of the
design review table.

Runs: on 2026-12-26, on 8 threads, in the working tree. ``make
status_flags`` rebuilds release 2.0's layout if needed (byte for byte the
layout of a5b80a5, final DEF aabf989a3c14) and runs the ECO on its routed
database in under a minute. Timing in the trials is sign-off's, or the
flow's own at SS where the table says so; the flow's timing here reads the
ECO's DEF with the open extractor's SPEF, without sign-off's derating
(``scripts/status_taps.tcl`` for the taps, a short path report for the five
``response_data`` bits).

The change as built
-------------------

The ECO (``eco/status_flags.tcl``) opens the routed database before fill,
finds the nets that it taps by their function on the rebuilt netlist
(``scripts/status_query.py``), takes 42 spare cells of seven groups off
their tie nets, wires them as the plan's table gives, moves two spare
flip-flops to ungated leaves, joins the four flag registers to ``clk_core``
chains, reroutes only the nets that it changed, places the fill again and
writes the views. No cell is added, removed, moved, resized or changed in
threshold voltage, and the fill is the same (sign-off's ``frozen`` check:
``base_layers``, ports, pins, pin order and outline unchanged, M7 and V6
unchanged).

.. list-table:: Spare cells used, by group
   :header-rows: 1

   * - group
     - where (um)
     - cells
     - function
   * - ``spare_000``
     - 5.8, 8.1
     - dff, inv x2, ao22, nor2, oa21
     - bit 2 (missing): register, event, clear, hold, next, flag
   * - ``spare_001``
     - 5.8, 24.3
     - dff, inv x2, ao22, nor2, oa21
     - bit 1's register (late); bit 3's logic (drop)
   * - ``spare_002``
     - 5.2, 40.8
     - inv x2, nand2, ao22, nor2, oa21
     - bit 1's logic (late)
   * - ``spare_012``
     - 21.4, 7.8
     - dff, inv x2, nand2, ao21
     - bit 4's register (moved to ``leaf_38``), ``access_data[2]`` and
       ``[4]``, the ID decode, bit 2's read AND
   * - ``spare_013``
     - 21.4, 24.6
     - nand2, nor2, inv, buf, ao21, ao22, oa21
     - read select, tie-high, ``STATUS`` write buffer, read gates of bits
       2, 3, 4 and 8
   * - ``spare_014``
     - 21.4, 40.8
     - dff, nand2, inv x2, buf, ao21, oa21
     - bit 3's register (moved to ``leaf_39``), ``STATUS`` read and write
       decodes, ``access_data[3]``, the reset buffer, bit 1's read gate
   * - ``spare_015``
     - 22.0, 57.0
     - inv x2, ao22, nor2, oa21
     - bit 4's logic (reset)

The flag registers are ``spare_001_dff_0`` (bit 1), ``spare_000_dff_0``
(bit 2), ``spare_014_dff_0`` (bit 3) and ``spare_012_dff_0`` (bit 4). Both
moved registers keep more than 8.8 ps from either end of the ``clk_core``
spread at SS and FF. The four registers join scan chain 0, which grows from
728 to 732 flip-flops, and 127 spare flip-flops stay off the chains.

Sign-off's ``frozen`` check counts 86 rerouted nets (goal at most 150): the
nets that the change reconnects, the tie nets of the seven groups, the two
clock leaves that gain and the two that lose a flag register, the scan and
scan-enable nets of the four joins, and 11 neighbours that the router
rerouted around them. They lie in 34 of the die's 600 windows of sign-off's
DRC grid, all in the west region (x below 45 um, y below 125 um). The
changed masks are M1 (via enclosures only) to M6 and V1 to V5.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - E1
     - detailed router confined to M2 to M6
     - rejected: the router ripped up and rerouted every net that already
       had M7 wires (2,178 nets), and left one M6 spacing fault on a clock
       trunk
   * - E2
     - router's range M2 to M7, global-route guides M2 to M6
     - router clean, 89 nets changed, but five changed nets took M7 wires,
       among them the old leaf of ``spare_013_dff_0``, which loses its pin
   * - E3
     - keep-outs on M7's free tracks (x 0 to 45 um, y 0 to 125 um) while
       routing; bit 3 on ``spare_014_dff_0``
     - M7 and V6 unchanged; sign-off: slew 350 ps at SS on the loads of
       the positive ``access_data[2]`` net (limit 320 ps) and 330 ps on
       the ``scan_en`` leaf of ``u_regs.core_acknowledge``; setup +8.1 ps
       at ``response_data[2]``
   * - E4
     - ``access_data[2]`` from its register through a spare inverter; each
       flag's ``SE`` on a ``scan_en`` leaf with room (78 to 171 ps)
     - slew met; by the flow's timing the read gates cost 17 to 60 ps,
       leaving bits 2 and 4 below 0 at SS
   * - E5
     - read gates matched to the bits' slack, ``AO22`` with the tie-high on
       ``B2``
     - sign-off: everything but the record passed; setup +10.3 ps at
       ``response_data[8]``, and +5.2 ps at ``response_data[4]`` with the
       reserved-track coupling counted twice (target +10 ps)
   * - E6
     - the ID bit through a ``NAND2`` in the place of its old inverter;
       bit 4 on group 013's ``AO21``, bit 2 on its ``OA21``, bit 1 on
       group 014's ``AO21``
     - the release candidate below

Equivalence
-----------

Sign-off's ``equiv`` (against the patched RTL as synthesized by the frozen
script) and ``rtl`` pass with no undecided point. The flow's own proof of
the ECO's netlist against the patched RTL ended undecided in one step: with
release 2.0's synthesis hints after 300 s, with the patched synthesis's
hints after 266 s, with the resets named after 600 s, and without hints it
had not ended after 420 s. In two steps, as in release 1.3, the patched RTL
proved equal to its own synthesis, but the ECO's netlist against that
synthesis again found no relation between the registers. With the four
flag registers named after their RTL registers in a copy of the netlist,
from the ECO's record, the second step proved equal in 44 s (``make
status_equiv``), and a copy in which the ID bit's ``NAND2`` was made an
``AND2`` failed it (not equivalent).

Checks seen to fail
-------------------

- ``scripts/status_query.py`` failed on a copy of release 2.0's netlist in
  which the ``STATUS`` address decode (an ``AND4``) dropped one input.
- ``scripts/route_overflow.py --eco`` failed on a log with 5 overflowed
  edges after the ECO's route and on a log without a closed incremental
  route.
- ``scripts/rename_registers.py`` failed on a map that names no instance.
- ``scripts/check_spares.py --used`` failed on the ECO's layout without the
  list, with a listed spare removed, resized, re-thresholded or moved, with
  an unlisted spare rewired, and with a list naming no spare; sign-off's
  faults check plants the first three on every run of the configuration.
- ``scripts/compare_cases.py`` failed on a copy of the regenerated cases
  with one ``DROP_COUNT`` read changed, with a workload line dropped or
  added, and with a run missing.
- The property check failed on each of nine planted copies of the patched
  register block (``make status_formal_faults``), and the four-state run
  on a copy whose flags have no reset.
- The bench's new cases failed on the frozen RTL in 9 of the 12 runs (the
  ``ID`` and ``STATUS`` reads), and five altered copies of the flag logic
  each failed at least one run, except the one in which a clear wins over
  an event in the same cycle, which only the property ``set_despite_clear``
  shows.

Figures against release 2.0
---------------------------

Release 2.0's figures are from its recorded sign-off run (layout of
a5b80a5), release 2.1's from the recorded run of the ECO's layout (ECO of
92a07e3, final DEF a00d5489da3f, GDS 1c722c884819) and the own checks on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup WNS at SS (``func``)
     - +14.3 ps
     - +14.3 ps (the same MAC path); the five ``response_data`` bits keep
       more
   * - setup at SS, reserved-track coupling x 2
     - +13.1 ps
     - +10.9 ps at ``response_data[4]`` (target at least +10)
   * - hold WNS at FF
     - +0.96 ps
     - +0.86 ps (``u_apply.delay_line[4][45]`` to
       ``u_core_reset_sync.stage1``'s scan input, on ``leaf_38``)
   * - ``clk_core`` skew, mean arrival at SS and FF
     - 28.6 ps, 309.5 and 189.2 ps
     - 28.6 ps, 309.5 and 189.2 ps
   * - SRAM clock leads at SS and FF
     - 105.1 to 124.4 ps, 55.8 to 73.9 ps
     - 105.1 to 124.4 ps, 55.8 to 73.9 ps
   * - power on the workload, standard-cell area
     - 154.89 mW, 9,551.8 um2
     - 154.89 mW, 9,551.8 um2 (the same cells)
   * - static IR drop, SLVT share
     - 1.04%, 6.8%
     - 1.04%, 6.8%
   * - global-route overflow
     - 3 edges after the stage's repair
     - 0 edges in the ECO's incremental route
   * - nets rerouted, cells changed
     - 
     - 86 (goal at most 150); none added, removed, moved or resized
   * - scan flip-flops on chains
     - 11,366 (chain 0: 728)
     - 11,370 (chain 0: 732), shift simulation of all 16 chains passes
   * - hand-off LEF against release 1.3's pin table
     - 488 pins, same order, 678 shapes
     - the same

Sign-off's bench, coverage, mutant, gate-level simulation, equivalence,
``rtl``, structure, crossings, LVS, DRC (default draw), grid, IR and
frozen checks all pass on the ECO's configuration. The four-state run
shows the flags known 30 ns after the reset's release, the bench's twelve
runs pass on the patched RTL and on the ECO's netlist, and the property
check proves its 33 properties. Sign-off's mutant check on the patched
design caught 28 of 30 drawn mutants (18 of 20 in control logic); the four
survivors lie outside the flag logic (a bank's write select, a FIFO gate's
clock, and two reset-handshake terms), and the one mutant of the flag
logic that the bench cannot catch, a clear that wins over an event in the
same cycle, is caught by the property ``set_despite_clear`` of each flag
(its planted copy ``clear_wins`` fails all four).

DRC where the change rerouted nets
----------------------------------

The 86 rerouted nets lie in 34 of the 600 windows of sign-off's DRC grid
(``scripts/status_drc_windows.py``, ``runs/drc-windows-2.1.txt``). The
recorded run's draw and eight more draws (``make drc_seeds``, seeds 1 to
8, on ``signoff/bfw_status.toml``) passed with no judged marker and
checked 356 of the 600 windows, 29 of the 34. The five left unchecked are
windows (0, 1), (0, 2), (0, 3), (1, 0) and (1, 1), at the die's
south-west corner (x below 20 um, y below 40 um), where spare groups 000
and 001 stand; they hold 1, 15, 4, 5 and 2 of the rerouted nets. The draws
favour windows with more signal wire, and no draw of the nine took these.
The router reported no violation over the whole die.
