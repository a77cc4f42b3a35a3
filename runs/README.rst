Runs
====

``runs.csv`` holds one line for each run that reached a stage worth
recording: the stage, the worst setup slack and its total on ``clk_core`` at
the slow corner, the worst hold slack, global-route overflow, router DRC
count, cell count (standard cells without taps and fill) and area. Slacks
before the clock tree use ideal clocks. The records below explain the runs
that decided something.

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - ``synthesis-and-size.rst``
     - cell counts at the first synthesis and placement, and ``N_ANT``
   * - ``placement.rst``
     - the placement fences and setup repair that took placed WNS from
       -159 ps to +23.5 ps
   * - ``mutant-base-run.rst``
     - why the mutant runs failed on the flattened RTL, and the beam-table
       change
   * - ``routing-and-first-signoff.rst``
     - the fixes that got the design routed, and the first whole sign-off
       run with its figures and what it left open
   * - ``global-route-overflow.rst``
     - the channel strap cuts and the attempts to move MAC column 2, with
       the channel's congestion maps before and after in ``pictures/``
   * - ``clock-trees.rst``
     - the wide trunk rule and the SRAM clock branch, with each macro's
       lead at SS and FF
   * - ``flow-signoff-correlation.rst``
     - the flow's extraction against sign-off's, and the routed ECO stage
   * - ``reserved-coupling.rst``
     - setup with the chip's reserved-track wires switching against the
       block
   * - ``drc-seeds.rst``
     - sign-off's drc check over other draws of windows
   * - ``handoff-views.rst``
     - the hand-off views, how each was read back, and the Liberty model
       against the flat block
   * - ``paths-excerpt.txt``, ``signoff-excerpt.txt``
     - the worst paths and the summary of the whole sign-off run
   * - ``release-1.0.rst``, ``deliverable-checks.txt``
     - the release run from a clean checkout, its figures, and the
       seven-layer setup, routed-GDS and track-use checks on its layout
   * - ``power-table-1.0.rst``, ``clock-gating-1.0.rst``
     - power and area by cell group and the clock-gating coverage of
       release 1.0, from sign-off's power check
   * - ``extraction-correlation.rst``
     - why the flow's extraction read 8% more capacitance and hold up to
       9 ps above sign-off, and the move to sign-off's extractor
   * - ``handoff-port-timing.rst``
     - the stand-alone SDC's budgets against the project's, and the GDS
       written without dates
   * - ``power-area-1.1.rst``
     - the trials behind release 1.1's hold repair, clock gates, register
       sizing and channel straps, failed ones included
   * - ``release-1.1.rst``, ``power-table-1.1.rst``,
       ``clock-gating-1.1.rst``, ``hold-on-setup-1.1.rst``
     - the release 1.1 runs and figures, with the tables by cell group and
       the hold cells on the worst setup paths
   * - ``power-area-1.2.rst``
     - the trials behind release 1.2's clock tree behind the gates and its
       power recovery after routing, the repair buffers' causes and the
       register polarity trial, failed ones included
   * - ``release-1.2.rst``, ``power-table-1.2.rst``,
       ``clock-gating-1.2.rst``, ``hold-on-setup-1.2.rst``
     - the release 1.2 runs and figures, with the tables by cell group and
       the hold cells on the worst setup paths
   * - ``ant-mute-1.3.rst``, ``ant-mute-drc-windows-1.3.txt``
     - the antenna mute ECO on release 1.2's routed database: the change as
       placed, its trials, failed ones included, the two-step equivalence
       proof, the figures against release 1.2, and the DRC windows it
       changed that no draw checked
   * - ``release-1.3.rst``, ``paths-excerpt-1.3.txt``,
       ``signoff-excerpt-1.3.txt``
     - the release 1.3 runs from a clean checkout, with the worst paths and
       the summary of its recorded sign-off run
   * - ``spin-2.0.rst``, ``pins-release-1.3.csv``
     - the release 2.0 spin: sources against release 1.3's, the spare cells
       as built, the closure trials, failed ones included, the reserved-track
       coupling miss of the first layout and the attempt that met it, and the
       figures against release 1.3; the pin table of release 1.3's LEF that
       release 2.0's LEF is held to
   * - ``release-2.0.rst``, ``paths-excerpt-2.0.txt``,
       ``signoff-excerpt-2.0.txt``, ``drc-windows-unchecked-2.0.txt``
     - the release 2.0 runs from a clean checkout, with the worst paths, the
       summary of its recorded sign-off run and the DRC windows that no draw
       checked
   * - ``release-2.1.rst``
     - the release 2.1 runs: the record, the two clean ``make signoff``
       runs (the first found a missing make dependency), ``--release``,
       CI and the DRC draws
   * - ``status-flags-2.1.rst``, ``signoff-excerpt-2.1.txt``,
       ``drc-windows-2.1.txt``
     - release 2.1, the ``STATUS`` event flags in metal alone: the change
       as built (spare cells by group, rerouted nets, layers), the trials,
       failed ones included, the equivalence proof, the figures against
       release 2.0, the summary of its recorded sign-off run and the DRC
       windows that hold the rerouted nets
   * - ``n4-first-pass.rst``, ``signoff-excerpt-n4.txt``
     - the four-column derivative ``bfw_n4``: its first synthesis by unit
       against the eight-column build, the outline fixed at its first
       placement, the floorplan, clock and placement trials, failed ones
       included, and its first full pass with every sign-off check and the
       own checks
   * - ``port-repair.rst``, ``signoff-excerpt-n4.txt``
     - the port repair in the RTL, the model and the cases, and the
       derivative laid out and signed off again on it
   * - ``release-2.2.rst``, ``signoff-excerpt-2.2.txt``
     - the port repair in the eight-column block: a new run rather than an
       ECO, the write-data fence that cleared the global route's overflow,
       the second sizing pass that met the area goal, the recorded sign-off
       run, and the cases that fail on release 2.1's RTL
