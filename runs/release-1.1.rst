Release 1.1
===========

Release 1.1 of bfw is the design, constraints, flow and hand-off views of
commit 0ee1be8. The RTL, the outline and the constraints are those of
release 1.0; synthesis adds clock gates, hold repair no longer pads ends
that meet hold, the routed ECO sizes registers down, and the crossing of the
central channel keeps one M5 strap pair (``power-area-1.1.rst``). Commits
after 0ee1be8 change records, documents and two of the project's own checks
(the SRAM clock check now times on sign-off's extraction, and the floorplan
check lists one known register in a pair channel), not the design or its
views.

Runs, all on 2026-12-26:

- ``make signoff`` from a clean checkout of 0ee1be8, with an empty build
  folder and an empty home folder.
- ``signoff run signoff/bfw.toml --record`` on the same layout built in the
  working tree at 0ee1be8; ``runs/signoff.csv`` was committed from it
  (caa1435).
- ``signoff run signoff/bfw.toml --release`` in the clean checkout, moved on
  to commit dcfecad, which holds the new record and changes no stage's
  inputs.

The clean checkout's ``final.def`` had the sha256 prefix 40c5792b3c67 and
its ``final.gds`` f92c684f753b, both the same as the working tree's: the GDS
is now written without dates, and ``scripts/compare_layouts.py`` found the
two equal by content too.

.. list-table:: ``make signoff`` from the clean checkout
   :header-rows: 1

   * - step
     - result
   * - whole sign-off run
     - SIGNOFF FAIL: 28 checks passed, the area goal open, and the record
       check failed, since the checkout's ``runs/signoff.csv`` still held
       release 1.0's figures (power, cell area, synthesized cells, wire
       length)
   * - hand-off views
     - all written and read back; the Liberty models within 4.24 ps of the
       flat block at SS and 3.83 ps at FF over 958 port checks a corner; the
       stand-alone SDCs within 0.01 ps of the project's at every port check
       of both modes at SS, TT and FF; the test top routed with 0 violations
   * - reserved-track timing
     - sign-off with grounded wires: all 36 slack items passed (setup
       +13.4 ps, hold +2.7 ps); own check with the coupling counted twice:
       setup +4.4 ps at SS, hold met at FF
   * - own checks
     - scan shift (16 chains, 11,278 flops in 1,347 cycles), four-state
       reset run, SLVT share 9.1%, GDS layers and reserved tracks, track
       use: pass. The SRAM clock check failed on two macros, 38.5 ps of
       lead at FF against the window's 40 ps, as it timed on the router's
       extraction. Timed on sign-off's extraction from commit 1ed6e90, it
       passed in the same checkout, the closest lead 41.8 ps at FF.

The record run gave SIGNOFF OPEN, with 28 checks passed and only the area
goal open. The ``--release`` run in the clean checkout passed 29
checks, the record among them, and failed the goals check on the area:
the release bars take no pending row, so release 1.1 ends SIGNOFF FAIL on
that one goal.

The reserved-track own check still extracts with the router, whose
capacitance runs 8% above sign-off's; its +4.4 ps is pessimistic for it,
and it was not moved to sign-off's extraction.

Figures
-------

.. list-table:: Sign-off's figures (recorded run)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
   * - ``power_mw``
     - 161.2
     - 155.6
     - at most 157.5
   * - ``cell_area_um2``
     - 9,979.7
     - 9,520.3
     - at most 9,480 (open)
   * - placed cells
     - 63,514
     - 58,737
     - 
   * - hold cells
     - 2,036
     - 609
     - at most 1,000
   * - setup WNS at SS, ``func``
     - +20.4 ps
     - +14.2 ps
     - at least +10
   * - hold WNS (SS, FF)
     - +4.8 ps
     - +12.3 ps, +2.8 ps
     - met
   * - global-route overflow
     - 4 edges
     - 4 edges
     - no more than 1.0
   * - static IR drop
     - 1.05%
     - 2.40%
     - at most 3%
   * - clock skew, port skew, clock-pin slew at TT
     - 29.2, 7.2, 33.4 ps
     - 25.8, 9.8, 31.1 ps
     - 
   * - mean ``clk_core`` arrival SS, TT, FF
     - 308.1, 231.2, 187.9 ps
     - 317.0, 237.6, 193.0 ps
     - 
   * - wire length
     - 607,703 um
     - 590,687 um
     - 
   * - throughput, latency
     - 176.3 M RE/s, 17 cycles
     - 176.3 M RE/s, 17 cycles
     - at least 176, at most 21
   * - SLVT share
     - 14.9%
     - 9.1%
     - at most 25%

Hold cells on the worst setup paths
-----------------------------------

``make hold_on_setup`` on the recorded run found no hold cell on any of
the 100 worst setup paths at SS (``hold-on-setup-1.1.rst``). Release 1.0
had two BUFx4 hold cells on its worst path, from ``iq_first``; on the first
clock-gated trial 9 of the 100 paths carried three hold cells, which guarded
scan inputs behind another clock gate and the ``iq_first`` input.

Flow against sign-off
---------------------

The finish stage's timing on its own SPEF (``scripts/correlate_slacks.tcl``)
against the recorded run, at sign-off's 100 worst endpoints
(``scripts/correlate_endpoints.py``): hold at FF reads from 0.34 ps below to
0.08 ps above sign-off's, inside the 1 ps that the routed hold repair holds
in hand; setup at SS reads from 5.97 ps below to 0.03 ps above. The worst
figures are +2.79 ps of hold (sign-off +2.78) and +13.81 ps of setup
(sign-off +14.16).

Hand-off views
--------------

The hand-off SPEF is the open extractor's, and equals sign-off's parasitics
below the header: 94.158 pF in all, 50.331 pF to ground and 43.827 pF of
coupling, on both sides (``scripts/correlate_spef.py``). On it the Liberty
models agree with the flat block within 4.24 ps at SS and 3.83 ps at FF over
958 port checks a corner, and the stand-alone SDCs with the project's
constraints within 0.01 ps at every port check at SS, TT and FF. In release
1.0 the hand-off SPEF had 8% more capacitance than sign-off's extraction.

Power and area by cell group are in ``power-table-1.1.rst`` and the clock
gating in ``clock-gating-1.1.rst``.
