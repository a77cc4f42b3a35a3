Release 2.1
===========

Release 2.1 of bfw is release 2.0 with the four sticky event flags of
``STATUS`` and ``ID`` 0xBF70_0308, made in metal alone on release 2.0's
routed database (``status-flags-2.1.rst``). The design sources and flow
are release 2.0's (commit a5b80a5, locked); the change is the patches in
``eco/`` and the ECO script of commit 92a07e3, and
``signoff/bfw_status.toml`` signs it off. Commit 5a7d62f adds the sign-off
record of its layout to ``runs/signoff.csv``. Later commits fix the make
dependencies and checks that the clean runs below found, and change
records and documents; none changes the ECO or its layout.

Runs, on 2026-12-26 and 27:

- ``signoff run signoff/bfw_status.toml --record`` on the ECO's layout in
  the working tree (final DEF a00d5489da3f, GDS 1c722c884819).
- ``make status_own_checks status_formal status_formal_faults`` and
  ``make status_reserved_timing`` on that layout.
- In a clean clone with an empty build folder, checked out at 5a7d62f and
  moved to 7c7c2cc before the flow reached the layout's checks: ``make
  signoff``. Release 2.0's part passed; release 2.1's part found no patched
  copy, since ``status_signoff`` did not build the patched sources (fixed
  in a3f80c2).
- In the same clone moved to a3f80c2: ``make signoff`` again (the layouts
  reused by their stamps), then ``signoff run signoff/bfw_status.toml
  --release``.
- CI on a clean clone of 05dd1b8 with an empty home folder.
- Eight more DRC draws on the ECO's layout (seeds 1 to 8).

Both layouts came out of the clean checkout byte for byte as the recorded
ones: release 2.0's ``final.def`` aabf989a3c14 and ``final.gds``
b2e92cad05b6, release 2.1's ``final.def`` a00d5489da3f and ``final.gds``
1c722c884819.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - result
   * - the recorded run (``--record``, ECO's layout in the working tree)
     - every check passed but faults, which erred on one fault whose copy
       lacked the workload case; with that fault's needs completed,
       ``--only faults`` passed 11 of 11. 154.9 mW, 9,551.8 um2, setup
       +14.3 ps, hold +0.86 ps, skew 28.6 ps, drop 1.04%, 86 nets
       rerouted; ``runs/signoff.csv`` written
   * - first ``make signoff`` (clean clone, 5a7d62f then 7c7c2cc)
     - release 2.0's sign-off SIGNOFF PASS (30 checks), its reserved-track
       timing, own checks and hand-off pins pass; release 2.1's part
       failed: ``status_signoff`` built no patched copy (no
       ``build/status/src/design.json``), so its sign-off failed and three
       of its faults erred or went uncaught. Fixed in a3f80c2.
   * - second ``make signoff`` (same clone at a3f80c2)
     - exit 0 in 58 minutes (layouts reused by their stamps, two DRC
       draws sharing the machine for part of it). Release 2.0: SIGNOFF
       PASS (30 checks, the record included), reserved-track timing
       +13.1 ps with the coupling counted twice, own checks and hand-off
       pins pass. Release 2.1: SIGNOFF PASS (31 checks, frozen, faults 11
       of 11 and the record included; antenna, rebuilt and levels not
       applicable)
   * - release 2.1's hand-off views
     - all written and read back; Liberty within 4.43 ps of the flat
       block at SS and 4.12 ps at FF over 958 port checks a corner;
       stand-alone SDCs within 0.01 ps; LEF against release 1.3's pin
       table: 295.488 x 196.56 um, 488 pins in the same order, 678 pin
       shapes
   * - release 2.1's reserved-track timing
     - with the coupling counted twice +10.9 ps at SS at
       ``response_data[4]`` (target at least +10), empty tracks +10.8 ps,
       hold at FF +0.8 ps: pass
   * - release 2.1's own checks
     - ECO's global route 0 overflowed edges, scan shift (11,370
       flip-flops in 16 chains), four-state run with ``ANT_MUTE`` and the
       flags, SLVT 6.8%, GDS layers and reserved tracks, track use, SRAM
       clock window, floorplan check, spare check with the 42 used spares:
       pass; property check 33 of 33 proved, and each of its nine planted
       faults caught
   * - ``signoff run signoff/bfw_status.toml --release`` (clean clone at
       a3f80c2)
     - SIGNOFF PASS: 31 checks passed, the record and frozen among them;
       antenna, rebuilt and levels not applicable
   * - CI (clean clone of 05dd1b8, empty home)
     - passed in 38.9 minutes while the clean ``make signoff`` and two DRC
       draws shared the machine; release 2.1's part takes about 3 minutes
       on a built tree
   * - DRC draws on the ECO's layout (recorded draw and seeds 1 to 8)
     - each passed with no judged marker; 356 of the 600 windows checked,
       29 of the 34 that hold rerouted nets; the five at the south-west
       corner that no draw took are named in ``status-flags-2.1.rst``

Every target of release 2.1 is met on this layout, and sign-off signs off
both configurations from a clean checkout, release 2.1's also under
``--release``. Release 2.1 is signed off. The one pending row is release
2.0's global-route overflow (3 edges, within its target of at most 3, kept
while it is not zero); the ECO's own global route has none.

What stays open or thin: setup with the reserved-track coupling counted
twice keeps 0.9 ps above its target at ``response_data[4]``; hold at FF is
+0.86 ps; five windows with rerouted nets were not drawn by DRC; the flow's
own equivalence proof needs the flag registers named in a copy of the
netlist; the same-cycle rules of the flags rest on the property check, not
the bench.
