Port repair: a section cut by rst_fh_n, and the slot taken before the first switch
==================================================================================

Two defects of release 2.1 at the ports were filed with their inputs, what
came out, what should have and the causes (design review, Port defects of
release 2.1). This record covers the repair in the RTL, the reference model
and the interface specification, the cases that show each defect, and the
derivative ``bfw_n4`` laid out and signed off again on the repaired RTL.
Release 2.1's layout is not changed: it keeps both defects, as the
integration notes' open items say, and no eight-column layout carries the
repair.

Where the repair lives
----------------------

The RTL and model changes are ``repair/rtl.patch`` and
``repair/model.patch``. ``make repair_sources`` applies them to release
2.1's patched copy (``build/status/src``) in ``build/repair/src`` and
regenerates the eight-column cases there; ``bfw_n4`` (``design_n4.json``,
``scripts/n4*.mk``) builds from that copy. Before any patch was in
``repair/``, ``make n4_gds`` through the new copy rebuilt the derivative's
first-pass layout byte for byte (final DEF fde134c63fa2, GDS f4da87e8bbfb)
in 6 minutes, so the change of source folder changed nothing else.

The repair, as the plan's section Port repair describes it:

* A section cut by ``rst_fh_n`` is gone once the block sees the cut: no
  further write (a pending one dropped), no slot that it has not taken,
  nothing held back, whether it was writing, waiting for a slot or queued;
  what it wrote stays and a slot it had taken stays filling. The crossing
  looks ahead for the abort word behind the beats that it holds, so a cut
  section whose abort waits behind its own beats is seen too.
* No section takes the slot that the array reads. Before the first switch
  after ``rst_core_n`` a section takes slot 1 or waits for the switch; the
  write hold, which that makes unreachable, is removed.

The RTL and the model were written apart from each other, from the
specification's words and the defect report: the RTL without the new cases,
and the model and cases without reading the RTL.

Cases and bench
---------------

The model's 37 unit tests pass (``make repair_cases``); six of the seven new
ones fail on release 2.1's model (four stop with ``Ambiguous``, two fail on
the slot choice and ``LATE_COUNT``), and the seventh expects ``Ambiguous``
and was seen failing with that check taken out. Sign-off takes at most 12
bench runs, so the new scenarios follow two of release 2.1's twelve runs,
each after a reset of all three domains:

.. list-table::
   :header-rows: 1

   * - run
     - appended scenario
     - checks
   * - ``reset_fh``
     - cut section waiting for a slot (the report's first input)
     - ``DROP_COUNT`` + 1 at once after the release, the next symbol's
       section written (``LATE_COUNT`` + 0), the cut section's symbol
       missing
   * - ``reset_fh``
     - weight section queued behind a waiting beam-ID section, cut after one
       whole record (the report's second input)
     - the beam in every bundle, the cut record nowhere
   * - ``reset_fh``
     - weight section at ``iqWidth`` 16 waiting with 32 payload beats taken
       in, so that its abort cannot be read in stream order
     - the stream flows after the release, the cut section writes nothing
       once a slot frees
   * - ``reset_fh``
     - beam-ID section cut in its trailing beats while it waits
     - no slot taken, no beam applied
   * - ``slots``
     - the report's part 2 input at one layer and at two layers
     - all eight bundles written before the next symbol, ``LATE_COUNT`` 0
   * - ``slots``
     - slot 1 filling for another symbol before the first switch
     - the section waits, holding the stream, and takes slot 0 after the
       switch

Under the new slot rule a second symbol's sections sent before the first
switch wait for it, so eight existing cases send those sections later
(``sections``, ``rewrite``, ``overlap``, ``workload`` and the four reset
cases); ``slots`` also has new outputs after its second core reset, where a
section now goes to slot 1 and is written. ``registers``, ``apply`` and
``rate`` are unchanged. The locked eight-column cases of release 2.0 in
``tests/cases`` are not touched.

.. list-table:: Bench runs, both simulators
   :header-rows: 1

   * - RTL
     - cases
     - result
   * - repaired, eight columns (``make repair_bench``)
     - repaired model's, 12 runs
     - 24 of 24 passed
   * - repaired, four columns (``make n4_bench``)
     - ``tests/cases/n4``, 12 runs
     - 24 of 24 passed
   * - release 2.1's, eight columns
     - repaired model's
     - 20 passed, 4 failed: ``reset_fh`` (first at the cut section's
       ``DROP_COUNT`` read, 0 for 1) and ``slots`` in both simulators

With the bench's error limit raised in a private copy, every appended
scenario failed on release 2.1's RTL, and each by the count of errors of its
standalone form.

Synthesis and layout of the derivative
--------------------------------------

At four columns synthesis gives 29,466 cells and 6,969 registers (29,291
and 6,966 before). ``make n4_gds`` at 6 threads laid it out in 5 minutes with
the flow unchanged. The routed netlist was proved equal to the repaired RTL
(``make n4_equiv_routed``).

.. list-table:: bfw_n4, sign-off's figures (whole run of signoff/bfw_n4.toml on the repaired RTL)
   :header-rows: 1

   * - figure
     - first pass (commit 1a5685e)
     - port repair
   * - setup WNS at SS, hold WNS
     - +14.7 ps, +3.27 ps
     - +14.2 ps, +2.13 ps
   * - ``clk_core`` skew, port skew
     - 29.6 ps, 11.1 ps
     - 29.0 ps, 6.6 ps
   * - static IR drop, worst rail
     - 1.07%
     - 1.07%
   * - power at TT on the workload
     - 78.9 mW
     - 79.3 mW
   * - standard-cell area, placed cells
     - 5,500.3 um2, 33,902
     - 5,510.7 um2, 33,727 (698 spare)
   * - RE rate, latency
     - 176.3 M RE/s, 17 cycles
     - 176.3 M RE/s, 17 cycles
   * - global-route overflow, router violations
     - 2 edges, 0
     - 1 edge, 0
   * - reserved-track coupling counted twice, setup at SS
     - +14.0 ps
     - +12.6 ps
   * - SRAM clock leads at SS and FF
     - 124.6 to 148.0 ps, 64.0 to 85.7 ps
     - 103.1 to 125.5 ps, 51.2 to 71.8 ps
   * - SLVT share
     - 8.1%
     - 4.0%
   * - line and branch coverage
     - 100%, 98.7%
     - 100%, 98.7% (final run)

Sign-off and own checks of the derivative
-----------------------------------------

The first whole run of ``signoff/bfw_n4.toml`` on the repaired layout (cases
of commit 3e2c5f7) passed every check but two: the release record, open as
listed, and the faults check, 11 of 15, because the layout had changed
under two of the derivative's own checks. The floorplan check's known
exceptions named the first pass's five layer registers in the first pair
channel; the new placement leaves those out and keeps the apply control's
``bundle[2]`` and ``bundle[3]`` there instead, so the clean runs of three
floorplan faults failed. And the reserved-coupling fault named a buffer of
the first pass's layout. The known exceptions are now the two bundle
registers (pending row ``n4_pair_channel_strangers``), and the fault cuts
``clk_core``'s setup margin by 6 ps in the constraints, which names no cell
(turning every SLVT cell to LVT, tried first, broke sign-off's own slack
gate before the coupling step could judge).

The same run's mutant check passed (28 of 30, 16 of 20 in control logic)
with four survivors in the crossing's look-ahead, each at one FIFO place:
a stuck-at-0 of the section-end test at one place and of two nodes of the
first-end tree. The cases had put the abort at one place only and never a
whole section's ``sec_tlast`` ahead of a cut section's abort. Two sweeps were
added to the ``reset_fh`` run: 31 rounds of a waiting section cut with its
abort at each reachable place (entries 0 to 15 with the stored words
unwrapped, 0 to 14 wrapped with the FIFO full), each followed at once by a
section dropped by the rules whose count is read back, and 29 rounds of a
whole waiting section whose ``sec_tlast`` stands at each reachable place
ahead of a cut section's abort, kept and applied. Place 31 is never used,
and ``sec_tlast`` places 29 and 30 would need 17 stored words, so mutants
there cannot be caught at the ports. Every round fails on release 2.1's RTL.
With the sweeps the mutant check caught 28 of 30 and 19 of 20 in control
logic (``make n4_function``), and all four look-ahead survivors were caught.
Three survivors remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``!core_request_fh`` stuck at 1 in the ingress's ``abort_write``
     - an abort word is then also offered in the cycles in which the
       crossing's write side is itself in reset, which ignores it
   * - ``core_reset_request && fh_acknowledge`` inverted in the core reset
     - shows only with the core reset's release moved within the handshake,
       below the specified 200 ns minimum
   * - FIFO entry 8's clock gate enabled by the write pointer alone
     - the entry also loads while the write pointer rests on it, and its
       last load is the written word, before the synchronized pointer lets
       the reader see it; it changes clock power alone

The final whole run, ``make n4_signoff`` at commit de6b643 (layout final
DEF 1a93a72428a2, GDS aa3b53a313c4, the same since commit c744ded), ended
SIGNOFF OPEN with 29 checks passed, the faults check 15 of 15 among them,
and ``record`` open as listed; the derivative's own checks failed 0 of 10
(overflow 1 edge, floorplan with the two known exceptions, scan shift of 16
chains and 6,969 flops, the four-state reset run, SLVT 4.0%, GDS layers and
reserved tracks, track use, the SRAM window, spare cells, and the
reserved-track timing at +12.6 ps with the coupling counted twice)
(``runs/signoff-excerpt-n4.txt``).

Continuous integration
----------------------

The derivative's chain of ``make ci`` now also runs the repaired model's
tests and the eight-column bench of the repaired RTL. From a clean clone of
commit 36bec90 with an empty home folder, ``.ci/run`` passed in 27.3
minutes; the derivative's layout came out byte for byte as above, and
releases 2.0 and 2.1 byte for byte as recorded (final DEF aabf989a3c14 and
a00d5489da3f).

Releases and derivative from a clean checkout
---------------------------------------------

In a clean clone of commit 517eae6 with an empty build folder, ``make
signoff`` ended with exit 0 after 112 minutes. It rebuilt release 2.0's
layout (final DEF aabf989a3c14, GDS b2e92cad05b6) and release 2.1's ECO on
it (a00d5489da3f, 1c722c884819) byte for byte as recorded, with SIGNOFF PASS
for both (30 and 31 checks); their reserved-track timing, own checks,
hand-off LEFs against release 1.3's pin table and release 2.1's property
check with its nine planted faults passed. The derivative's layout came out
byte for byte as above (1a93a72428a2, aa3b53a313c4), its whole sign-off
ended SIGNOFF OPEN with 29 checks passed (faults 15 of 15) and ``record``
open as listed, and its own checks failed 0 of 10.

What was not done
-----------------

* No eight-column layout has the repair. Release 2.1's layout keeps both
  defects; taking the repair into an eight-column layout, as a metal-only
  change with the spare cells or as a new spin, is a release of its own and
  was not part of this work. The eight-column RTL of the repair is checked
  by the bench alone (``make repair_bench``), not by a sign-off run.
* ``ID`` still reads 0xBF70_0308 (0xBF70_0304 in ``bfw_n4``) with the
  repair; the next release's identifier is set with its layout.
* The model counts ``RESET_COUNT`` for a cut section queued behind a
  waiting weight section up to 30 ns after that section ends, a bound set
  from the specification's words rather than a case that reads the counter
  in that interval.
* Sign-off's ``drc`` check drew 66 of the derivative's 330 windows.
