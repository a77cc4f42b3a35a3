Release 1.3
===========

Release 1.3 of bfw is release 1.2 with the antenna mute register
``ANT_MUTE``, made as an ECO on release 1.2's routed database
(``ant-mute-1.3.rst``). The design, flow and ECO scripts are those of commit
dcc3e20; commit 8aaf2bb adds the sign-off record of its layout to
``runs/signoff.csv``. Commits after it change records, documents and the
project's own checks, not the design, the flow, the ECO or their views.

Runs, all on 2026-12-26, in a clean clone checked out at 8aaf2bb, with an
empty build folder:

- ``make signoff``: release 1.2's layout from the frozen sources, its
  hand-off views, the ECO and its views, the whole sign-off of
  ``signoff/bfw.toml`` and of ``signoff/bfw_mute.toml``, the reserved-track
  timing and the own checks of both layouts, and the ECO's equivalence
  proof.
- ``signoff run signoff/bfw_mute.toml --release`` in the same clone.

Release 1.2's layout came out of the clean checkout byte for byte as the
release (``final.def`` sha256 4e7987709750, ``final.gds`` 5da3428029c9),
and the ECO's byte for byte as the recorded one (``final.def``
4a65483ac15b, ``final.gds`` 8663d0f2563c).

.. list-table:: Runs from the clean checkout
   :header-rows: 1

   * - step
     - result
   * - whole sign-off of ``signoff/bfw.toml`` (release 1.2)
     - SIGNOFF PASS: 30 checks passed, the record among them; frozen,
       antenna, rebuilt and levels not applicable
   * - whole sign-off of ``signoff/bfw_mute.toml`` (release 1.3)
     - SIGNOFF PASS: 31 checks passed, the record against the new rows of
       ``runs/signoff.csv`` and the frozen ports, pins, pin order and
       outline among them; antenna, rebuilt and levels not applicable
   * - hand-off views of both layouts
     - all written and read back; Liberty within 4.21 ps of the flat block
       at SS and 3.77 ps at FF (release 1.3) over 958 port checks a corner;
       stand-alone SDCs within 0.01 ps; the test top routed with 0
       violations; release 1.3's LEF keeps release 1.2's size, 488 pins
       and 678 pin shapes
   * - reserved-track timing, release 1.2
     - sign-off with grounded wires: setup +13.4 ps, hold +2.2 ps; own
       check with the coupling counted twice: setup +10.1 ps at SS, hold
       +1.8 ps at FF
   * - reserved-track timing, release 1.3
     - sign-off with grounded wires: setup +13.2 ps, hold +2.1 ps; own
       check with the coupling counted twice: setup +7.4 ps at SS, hold
       +2.9 ps at FF
   * - own checks, release 1.2
     - scan shift (11,278 flops), four-state run, SLVT 6.7%, GDS layers and
       reserved tracks, track use, SRAM clock window: pass
   * - own checks, release 1.3
     - scan shift (11,366 flops in 16 chains), four-state run with
       ``ANT_MUTE``, SLVT 6.7%, GDS layers and reserved tracks, track use,
       SRAM clock window (closest lead 49.6 ps at FF): pass
   * - the ECO's equivalence proof
     - the patched RTL equals its synthesis, and the ECO's netlist equals
       that synthesis
   * - ``make signoff``
     - exit 0, 104 minutes, while the DRC draws and the CI rehearsal below
       shared the machine
   * - ``signoff run signoff/bfw_mute.toml --release``
     - SIGNOFF PASS: 31 checks passed, the record among them; antenna,
       rebuilt and levels not applicable. Release 1.3 is signed off.

The own reserved-track check reads the ECO's worst setup path 2.7 ps lower
than release 1.2's (+7.5 against +10.1 ps on empty tracks), from
``u_apply.symbol_number`` to row 0 pair 1's write gate: the eight
``u_apply.ant_mute`` registers load the gated clock net that they share
with ``symbol_number`` (22.6 fF against 18.2), which launches it 2 ps later.
Sign-off's timing of the same layout has setup +13.3 ps.

Continuous integration was rehearsed on a clean clone of 9c7dacd (the
release commit with the floorplan check on the ECO's layout) with an empty
home folder: ``.ci/run`` passed in 38.5 minutes, while ``make signoff``
above ran beside it. The floorplan check of the ECO's layout, which the
clean checkout's ``make signoff`` at 8aaf2bb did not yet run, passed there.
A second rehearsal, on a clean clone of 5d141df with the machine otherwise
idle, passed in 31.7 minutes.
