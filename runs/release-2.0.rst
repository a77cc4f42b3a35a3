Release 2.0
===========

Release 2.0 of bfw is a full spin of the block with the antenna mute change
in the RTL and 120 groups of spare cells, on release 1.3's outline and pins
(``spin-2.0.rst``). The design and flow are those of commit 0908589; commit
c285da7 adds the sign-off record of its layout to
``runs/signoff.csv``. Commits after it change records and documents, not
the design, the flow or their views.

Runs, all on 2026-12-26:

- ``signoff run signoff/bfw.toml --record`` on the layout built in the
  working tree at 0908589.
- In a clean clone checked out at c285da7, with an empty build
  folder: ``make signoff`` (the layout from synthesis, its hand-off views
  read back and held to release 1.3's pin table, the whole sign-off, the
  reserved-track timing and the own checks), then ``signoff run
  signoff/bfw.toml --release``.
- Four more DRC draws (seeds 1 to 4) on the recorded layout.

The layout came out of the clean checkout byte for byte as the recorded one
(``final.def`` sha256 1b69931bba69, ``final.gds`` 9fae2fa1ec3f), and so
did CI's rehearsal on a clean clone of 0908589.

.. list-table:: Runs
   :header-rows: 1

   * - step
     - result
   * - the recorded run (``--record``, working tree at 0908589)
     - SIGNOFF PASS: 29 checks passed, frozen, antenna, rebuilt, levels and
       record not applicable; 154.9 mW, 9,550.6 um2, setup +13.2 ps, hold
       +1.3 ps, skew 29.6 ps, drop 1.04%; ``runs/signoff.csv`` written
   * - whole sign-off in ``make signoff`` (clean clone at c285da7)
     - SIGNOFF PASS: 30 checks passed, the record against
       ``runs/signoff.csv`` among them; frozen, antenna, rebuilt and levels
       not applicable
   * - hand-off views
     - all written and read back; Liberty within 4.45 ps of the flat block
       at SS and 4.14 ps at FF over 958 port checks a corner; stand-alone
       SDCs within 0.01 ps
   * - reserved-track timing
     - sign-off with grounded wires on the reserved tracks: setup +12.6 ps,
       hold +1.4 ps; own check with the coupling counted once +9.9 ps and
       twice +6.9 ps at SS (worst path into
       ``u_banks.g_row[0].u_row.g_pair[3].write_address[6]``), hold at FF
       met. The target is +7.4 ps (release 1.3's), so this is a miss.
   * - own checks
     - global-route overflow 3 after the repair (4 in the first pass),
       scan shift (11,366 flip-flops in 16 chains), four-state run with
       ``ANT_MUTE``, SLVT 6.7%, GDS layers and reserved tracks, track use,
       SRAM clock window (leads 104.3 to 123.6 ps at SS, 55.1 to 73.3 ps at
       FF), floorplan check, spare check (reach 18.25 um): pass
   * - hand-off LEF against release 1.3's pin table
     - PASS: 295.488 x 196.56 um, 488 pins in the same order, 678 pin
       shapes
   * - ``make signoff``
     - exit 0 in 58 minutes, while two DRC draws and the CI rehearsal
       shared the machine; the reserved-track check then held setup above
       0 ps only, and now holds it to +7.4 ps and fails
   * - ``signoff run signoff/bfw.toml --release`` (clean clone at c285da7)
     - SIGNOFF PASS: 30 checks passed, the record among them; frozen,
       antenna, rebuilt and levels not applicable
   * - four more DRC draws (seeds 1 to 4)
     - each passed with no judged marker; with the recorded draw they
       checked 291 of the 600 windows, and the other 309 are listed in
       ``runs/drc-windows-unchecked-2.0.txt``

Sign-off signs release 2.0's layout off, also under ``--release``, and
every target of the release is met but one that only the project's own
check measures: the reserved-track timing with the coupling counted twice,
+6.9 ps against release 1.3's +7.4 ps. The miss stands in
``signoff/pending`` (``reserved_coupling_setup``) and ``make signoff`` now
fails on it, so release 2.0 is not signed off until three well-founded
attempts have been made or the target is met. The paths that lose most are
the write-address and slot-select registers of row 0's pairs, whose buses
run up the pair channels under the reserved tracks.

Continuous integration was rehearsed on a clean clone of 0908589 with an
empty home folder: ``.ci/run`` passed in 26.4 minutes while the clean
``make signoff`` and two DRC draws shared the machine, and built the same
layout byte for byte. It passed again on a clean clone of 3db9b04, the
commit of this record, in 23.8 minutes.
