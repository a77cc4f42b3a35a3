Release 2.0
===========

Release 2.0 of bfw is a full spin of the block with the antenna mute change
in the RTL and 120 groups of spare cells, on release 1.3's outline and pins
(``spin-2.0.rst``). The design and flow are those of commit a5b80a5, whose
routed ECO times setup with the coupling to the reserved M7 tracks counted
twice; commit 0166c52 adds the sign-off record of its layout to
``runs/signoff.csv``. Commits after it change records and documents, not
the design, the flow or their views.

Runs, all on 2026-12-26:

- ``signoff run signoff/bfw.toml --record`` on the layout built at a5b80a5
  (the flow's stages up to detailed routing are those of the first release
  layout, 0908589; the routed ECO, finish and GDS ran again).
- ``make handoff reserved_timing own_checks handoff_pins`` on that layout.
- In a clean clone checked out at 0166c52, with an empty build folder:
  ``make signoff`` (the layout from synthesis, its hand-off views read back
  and held to release 1.3's pin table, the whole sign-off, the reserved-track
  timing and the own checks), then ``signoff run signoff/bfw.toml
  --release``.
- Four more DRC draws (``make drc_seeds``, seeds 1 to 4) on the recorded
  layout, beside the clean ``make signoff``.

The layout came out of the clean checkout byte for byte as the recorded one
(``final.def`` sha256 aabf989a3c14, ``final.gds`` b2e92cad05b6).

.. list-table:: Runs
   :header-rows: 1

   * - step
     - result
   * - the recorded run (``--record``, layout of a5b80a5)
     - SIGNOFF PASS: 29 checks passed, frozen, antenna, rebuilt, levels and
       record not applicable; 154.9 mW, 9,551.8 um2, setup +14.3 ps, hold
       +0.96 ps, skew 28.6 ps, drop 1.04%; ``runs/signoff.csv`` written
   * - whole sign-off in ``make signoff`` (clean clone at 0166c52)
     - SIGNOFF PASS: 30 checks passed, the record against
       ``runs/signoff.csv`` among them; frozen, antenna, rebuilt and levels
       not applicable
   * - hand-off views
     - all written and read back; Liberty within 4.43 ps of the flat block
       at SS and 4.12 ps at FF over 958 port checks a corner; stand-alone
       SDCs within 0.01 ps
   * - reserved-track timing
     - sign-off with grounded wires on the reserved tracks: setup +14.3 ps,
       hold +1.06 ps; own check with the coupling counted twice +13.1 ps
       at SS (target: no worse than release 1.3's +7.4 ps), once +13.0 ps,
       empty tracks +13.2 ps, hold at FF +0.9 ps: pass. The worst endpoint
       with the coupling is now a MAC column register; row 0's write
       addresses still lose the most (up to 30.5 ps) and keep 44 ps and
       more.
   * - own checks
     - global-route overflow 3 after the repair (4 in the first pass),
       scan shift (11,366 flip-flops in 16 chains), four-state run with
       ``ANT_MUTE``, SLVT 6.8%, GDS layers and reserved tracks, track use,
       SRAM clock window (leads 105.1 to 124.4 ps at SS, 55.8 to 73.9 ps at
       FF), floorplan check, spare check (reach 18.25 um): pass
   * - hand-off LEF against release 1.3's pin table
     - PASS: 295.488 x 196.56 um, 488 pins in the same order, 678 pin
       shapes
   * - ``make signoff``
     - exit 0 in 52 minutes, while two DRC draws shared the machine
   * - ``signoff run signoff/bfw.toml --release`` (clean clone at 0166c52)
     - SIGNOFF PASS: 30 checks passed, the record among them; frozen,
       antenna, rebuilt and levels not applicable
   * - four more DRC draws (seeds 1 to 4)
     - each passed with no judged marker; with the recorded draw they
       checked 291 of the 600 windows, and the other 309 are listed in
       ``runs/drc-windows-unchecked-2.0.txt`` (the same windows as on the
       first release layout, since a seed draws by position)

Every target of release 2.0 is met on this layout, and sign-off signs it
off from a clean checkout, also under ``--release``. The one pending row
is sign-off's global-route overflow (3 edges, within the release's target
of at most 3, kept while it is not zero).

The first release layout (commit 0908589, records at c285da7 and
3db9b04) also passed sign-off and ``--release`` from a clean checkout, but
read +6.9 ps with the coupling counted twice, under the +7.4 ps target;
``spin-2.0.rst`` gives the cause and the attempt that met it.

Continuous integration was rehearsed on a clean clone of a431f9b with an
empty home folder: ``.ci/run`` passed in 25.0 minutes while the
``--release`` run shared the machine, and built the recorded layout byte
for byte (``final.def`` aabf989a3c14). Earlier rehearsals: 0908589 in 26.4 minutes,
3db9b04 in 23.8 minutes (the first release layout).
