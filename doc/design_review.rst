Bowerbird-BFW design review
===========================

Before any design work the plan was reviewed independently, from the
Bowerbird-BFW block implementation specification and the plan alone. The
review worked concrete cases through the plan and kept only the faults that a
case could show. Each row gives the failing case, its severity, the fix now in
the plan or the interface specification, and the test or run that covers it.
Bench runs are those of the self-checking testbench. The checks named are
those of sign-off, the project's four-state run, and the floorplan check in
CI.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Symbol slots chosen by parity. Sections for symbols 0, 1 and 2 arrive
       before the first ``iq_first``. Symbol 2 maps to slot 0 and overwrites
       symbol 0, which is then sent with symbol 2's beams. A two-symbol
       lead, a symbol without sections, and a TDD gap (symbol 10 followed by
       0, both on slot 0) fail the same way.
     - high
     - Slots are chosen by tag, each free, filling or reading. A section
       writes the slot filling for its symbol, else takes a free slot, else
       waits. If no slot holds the starting symbol's tag, the array keeps its
       slot and counts the symbol as missing (interface specification,
       Symbol slots).
     - The bench run ``slots``: sections two symbols ahead at start-up, a
       symbol that has no sections, and a TDD gap (symbol 10 then 0),
       checked against the model with the counters read back.
   * - R2
     - The kit's ``fakeram_256x128`` model stores the OR of the new and old
       word. Rewriting a bank word from 0x4000 to 0x2000 leaves 0x6000, so
       from the third symbol the weights are the OR of all they have held. A
       beam reload fails the same way.
     - high
     - The project's own model (plain write, read data unknown in a cycle
       without a read), named for every simulation and for sign-off. The
       expander registers the beam vector after its single read.
     - The bench run ``rewrite``, which rewrites every bank word with new
       values in later symbols and reloads a beam, on the RTL and on both
       netlists (sign-off's gatesim check).
   * - R3
     - The configuration registers' clock gates open only on writes, so
       while ``rst_core_n`` is held they never take their reset values.
       ``LAYERS`` is unknown after reset and ``ant_valid`` is unknown in the
       four-state run.
     - high
     - A gated register that has a reset value takes the reset into its
       gate's enable.
     - The four-state run (``make xcheck``), with no control output unknown
       after reset, and the bench run ``registers``, which reads every
       register's reset value.
   * - R4
     - A reset of one side of the section crossing. (A) ``rst_fh_n`` alone
       in mid-section empties the FIFO while the decompressor still expects
       bundle 4, so the next beats are decoded as weights. (B) ``rst_core_n``
       alone while the source holds beat 10, which the decompressor then
       reads as a header. (C) ``sec_tready`` stays high for one or two edges
       after the core side enters reset. The IQ port has the same framing
       gap.
     - high
     - Crossing reset by request and acknowledgement, with both sides
       leaving reset together. The partial section is dropped and counted.
       The source shares ``rst_fh_n``. After a core-only reset the fronthaul
       side discards beats to the next ``sec_tlast``, and the apply control
       discards IQ until ``iq_first``. The minimum reset length of 200 ns
       covers the round trip (interface specification, Resets).
     - The bench runs ``reset_core``, ``reset_fh``, ``reset_reg`` and
       ``reset_all``: each reset alone and all together, in mid-section and
       mid-symbol, at 200 ns, from a random start state, in each cycle of a
       FIFO and of a register transfer, and with an access in the first
       cycle after each reset ends, checking that no port accepts a transfer
       while the logic behind it is in reset.
   * - R5
     - A 128-bundle beam section for symbol 5 starts 40 cycles before
       ``iq_first`` of symbol 5. Its last 88 writes go to macros that the
       array now reads in two cycles of every eight, so about 22 cycles need
       a read and a write on one single-port macro. Either the write is lost
       or the read returns the wrong word.
     - medium
     - Writes into the reading slot are suppressed in the pair channel. The
       expander drains the rest of the section and counts it late.
     - The bench run ``overlap``, in which a long section overlaps the start
       of its own symbol, with the late count and the outputs checked
       against the model.
   * - R6
     - A section past the configured band aliases onto another layer. With
       ``NUM_PRB`` 273 and ``BUNDLE_PRB`` 3 (91 bundles), a section for
       layer 4 with ``startPrb`` 260 and ``numPrb`` 140 runs to PRB 399,
       which is bundle 133. Bundles 128 to 133 land in words that hold
       layer 5.
     - medium
     - The expander stops at PRB ``NUM_PRB`` - 1 and at bundle 127, and
       drops sections that start beyond the band or name a layer beyond
       ``LAYERS`` - 1. The register block refuses a band of more than 128
       bundles (interface specification, Bundles and ranges).
     - The bench runs ``rewrite`` and ``sections``: out-of-range sections
       and refused configurations,
       checking that no other layer's weights change and reading
       ``DROP_COUNT`` and ``STATUS``.
   * - R7
     - With ``clk_core`` rooted south of the east region, the west ``iq_*``
       registers are about 370 um from the root, under about 300 ps of
       insertion. The derate on that insertion and the 35 ps bound on a port
       register's offset from the mean arrival leave little room.
     - medium
     - ``clk_core`` enters at the middle of the south edge and is rooted at
       the die centre with a trunk to each quadrant.
     - Sign-off's clocks check (port-register offset at every corner) and
       slack check in both modes.
   * - R8
     - A 50 um bump grid drifts 0.848 um a column against the 3.072 um M7
       period, so some bump columns land on the 1.136 um bands where the
       reserved tracks allow no block metal. A mesh model gave 14.7 mV of
       drop with all bumps and 35.6 mV with one column of six missing,
       against 21 mV.
     - medium
     - Bumps on a 49.152 um grid (16 periods), each centred on a strap of
       its own rail. The integration notes state this as a requirement on
       the chip's bump map.
     - Sign-off's ir check with these bump points as the sources, and the
       reserved-track check on the routed GDS.
   * - R9
     - M4 tracks lie at y = 0.012 + 0.048k. The south row, mirrored in y and
       flush at y = 0, puts all 2,403 signal pins of its macros half a pitch
       off track. The north row under a 197 um top edge is 8 nm off.
     - low
     - Die width and height are multiples of 1.728 um and 2.16 um, and
       macro origins are snapped: R0 and MY origins to a multiple of
       0.048 um, MX and R180 origins to 0.024 um more.
     - The floorplan check in CI (macro orientation and origin grid) and
       sign-off's routing check at the first routing.
   * - R10
     - With the IQ stream back to back, per-bundle sections at
       ``BUNDLE_PRB`` 1 with 16-bit mantissas need 83 ns of fronthaul beats
       per PRB against 68 ns of array time, so the last sections of each
       symbol are late.
     - low
     - The interface specification states a bound on the section rate, and
       the sustained workload keeps within it. The first bound left out
       headers and padding and was corrected (S3 below).
     - The workload run, with ``LATE_COUNT`` read as zero.
   * - R11
     - The throughput goal of 176 M RE/s leaves 0.14% headroom. Counting
       from the first accepted layer, one 100-PRB symbol measures
       175.94 M RE/s and fails on pipeline fill alone.
     - low
     - The window runs between two ``ant_valid`` cycles over at least two
       back-to-back 273-PRB symbols, so a sustained stream gives exactly 8
       cycles an RE.
     - The workload run's ``FIGURE`` lines and sign-off's goals check.


Second review
-------------

A second review of the revised plan worked three further cases. The last row
is a fault in the plan that the project found in its own work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A late section takes a free slot and starves the symbols after it.
       The IQ stream moves from symbol 3 in slot 0 to symbol 4 in slot 1, so
       slot 0 becomes free. A delayed section for symbol 3 then takes slot 0
       and tags it 3. The sections for symbol 5 find no free slot and wait,
       so symbol 5 and those after it are sent with the wrong weights until
       symbol 3 comes round again. Weights sent for a symbol whose IQ never
       comes hold a slot in the same way.
     - high
     - A section is late unless its symbol is 1 to 7 symbols ahead of the
       current IQ symbol (mod 14). This is judged when the header reaches
       the expander and again in every cycle that it waits. At each
       ``iq_first`` any other filling slot whose tag is now late is freed
       and counted (interface specification, Symbol slots).
     - The bench run ``slots``, with a late section one symbol behind the IQ
       stream and with weights for a symbol whose IQ never comes.
   * - S2
     - The block is timed with the reserved M7 tracks empty, but the chip
       fills them. A block wire on track 15 or 32 runs one 64 nm pitch from
       the chip's bus on track 16 or 31 and picks up coupling that the
       block's sign-off never saw.
     - medium
     - The block's M7 routing blockage covers tracks 15 to 32 of every
       period, so no block signal runs one pitch from a reserved track. The
       nearest is two pitches away. The reserved-track check on the GDS
       covers tracks 16 to 31, and the flow's blockage 15 to 32.
     - The reserved-track check on the routed GDS, the floorplan check in CI
       (the M7 blockage), and ``make reserved_timing``, which times a copy of
       the routed block with a grounded wire on every reserved track: setup
       WNS at SS fell from +26.8 to +23.0 ps and hold stayed met (+7.7 ps).
       A chip bus switching against a block wire is not modelled.
   * - S3
     - The published section-rate bound left out headers and padding, so
       traffic that it permitted missed its deadline. At ``BUNDLE_PRB`` 1,
       ``iqWidth`` 13, ``NUM_PRB`` 50 and eight layers, each layer's section
       is 1 + 166 beats, and eight take 3,420 ns against 3,403 ns of IQ.
     - medium
     - The bound is stated per symbol over all beats, headers and padding
       included, and over the expander time of beam sections, with a margin
       of 100 ns (interface specification, Section rate).
     - The bench run ``rate``, at a permitted rate close to the bound:
       ``NUM_PRB`` 16, ``BUNDLE_PRB`` 1, ``iqWidth`` 11 and eight layers,
       so eight sections of 1 + 45 beats take 942 ns against 1,089 ns of IQ
       less the 100 ns margin (989 ns), over five back-to-back symbols, with
       ``LATE_COUNT`` and ``MISSING_COUNT`` read as zero.
   * - P1
     - The plan stated a latency of 10 + L cycles at ``LAYERS`` = L, but its
       own pipeline table gives 9 + L. The last layer accumulates at edge
       L + 8 and the RE leaves at L + 9, 17 at eight layers. A testbench
       written from the sentence would pass an RTL one cycle slower than
       the pipeline.
     - low
     - The interface specification, Antenna stream, states a latency of
       exactly ``9 + LAYERS`` cycles, and the plan's latency table derives
       it.
     - Bench runs that set the latency limit to ``9 + LAYERS``, at eight
       layers and fewer, and the workload run's ``FIGURE latency_cycles``.


Release 1.3: antenna mute ECO
-----------------------------

The change request for ``ANT_MUTE`` was reviewed once before it was filed
(E1 to E5, fixed in the request), and the ECO's plan (Antenna mute, release
1.3, in the implementation plan) was reviewed once from the specification and
the plan alone (M1 to M8). Release 2.0 retired the ECO's make targets from
main; the rows below name them as they stand at release 1.3's commit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bench could not pass unchanged on the patched RTL. The
       ``registers`` case reads ``ID`` and expects 0xBF70_0108, and writes
       0x5A5A5A5A to 0x0005 as an unused address and expects 0 back.
     - high
     - The locked bench stays. The patched copy's cases are generated from the
       patched model and differ in those lines alone.
     - ``make ant_mute_cases``, which allows differences in the four
       register and reset cases only at accesses to 0x0000 and 0x0005 and
       was seen to fail on a case with one other line changed; sign-off's
       bench on the patched RTL and the ECO's netlist.
   * - E2
     - A thirteenth bench run would fail sign-off's design check, and the
       ``workload`` run cannot be both unmuted (power) and muted (rate).
     - high
     - The mute traffic is folded into the existing twelve runs;
       ``workload`` stays unmuted and muted sustained traffic goes into
       ``rate``.
     - Sign-off's design and bench checks on the ECO's configuration.
   * - E3
     - The ECO configuration's record check fails on a clean checkout until
       ``runs/signoff.csv`` has its rows, and ``--release`` cannot record.
     - high
     - Record the configuration on the ECO's layout first, commit the file,
       then run ``make signoff`` and ``--release`` from a clean checkout.
     - The release runs in that order, in the release record.
   * - E4
     - A missed target listed in ``signoff/pending`` makes sign-off OPEN,
       not PASS, yet could have been called a release.
     - high
     - A release goes on from the best database only after three
       different, well-founded attempts, and the README then says that it
       is not signed off.
     - The release record and the README verdict.
   * - E5
     - With only lock, design and bench of the ECO's configuration in CI, a
       mute gate with a surviving mutant or coverage under 90% could land,
       and the shipped netlist would never be proved in CI.
     - high
     - CI runs the ECO configuration's lock, design, bench, coverage and
       mutants, the ECO stage and the equivalence proof of its netlist.
     - ``make ci`` (``ant_mute_ci``), with its time in the run table.
   * - M1
     - The plan's Ports section put only a buffer between each ``ant_data``
       pin and its register. Read so, a register that captures 0 drives
       its pin to 1, and a muted antenna would send 0xFFFF_FFFF.
     - high
     - The output registers drive their pins through the inverter behind
       their inverted output and a buffer, so a captured 0 reads 0; the
       Ports section now says so. The ECO script counts the inverters
       between each of the 256 registers and its pin and stops on an even
       count.
     - The ECO script's inverter count, seen to stop when one output's
       inverter was made a buffer; sign-off's ``equiv`` and ``rtl`` and the
       bench on the ECO's netlist.
   * - M2
     - "Takes the leaf of ``u_out_shift_gate``" read as the gated clock of
       ``config_out_shift``, on which ``ANT_MUTE`` could only be written
       during reset; a gate driving its registers with no buffer also
       clocks them earlier than their neighbours.
     - high
     - The new gate takes the ungated net that feeds ``u_out_shift_gate``;
       the plan says so and gives the registers' earlier arrival.
     - Sign-off's ``equiv`` and ``rtl``, the bench's read-back of
       ``ANT_MUTE`` on the ECO's netlist, and the clock report of the ECO's
       layout.
   * - M3
     - The plan named no check that the hand-made netlist does what the
       patched RTL does; with M1 and M2 present, every check it named
       passes.
     - medium
     - The plan's Checks part: the flow's equivalence run, sign-off's
       ``equiv`` and ``rtl``, and the bench with the mute cases on both
       netlists.
     - Those runs, in the ECO's run record.
   * - M4
     - The skew target (35.5 ps at SS) has no margin, and a new flip-flop
       on the late leaf of column 4's first multiplier stage, with its
       wire, could become the latest sink.
     - medium
     - Every new flip-flop sits beside its neighbour on the neighbour's
       leaf; the spread is measured on the first trial, and a miss stands
       in ``signoff/pending``.
     - Sign-off's clock checks and the clock report of the ECO's layout.
   * - M5
     - The stitching rule had no neighbour for the ``config_ant_mute`` bits,
       nothing held the chains within 10%, and each inserted inverting
       flip-flop changes a chain's length and parity.
     - low
     - Each new register goes ahead of its named neighbour, the
       ``config_ant_mute`` bits ahead of ``config_out_shift``; the chains
       end at 721 to 753 flip-flops; the ECO writes the chain record
       again.
     - The scan shift simulation of the ECO's layout, and sign-off's
       timing in the shift mode.
   * - M6
     - At ``N_ANT`` = 4 an 8-bit register would read back 0xFF after a
       write of 0xFF, where the specification gives 0x0F.
     - low
     - The RTL sizes the register and the pipeline by ``N_ANT`` and
       zero-extends on read; the layout is at ``N_ANT`` = 8.
     - The model's unit tests of the unused bits; the bench reads back
       0xFF after a write of 0xFFFFFFFF at ``N_ANT`` = 8 only.
   * - M7
     - The interface specification still gave ``ID`` as 0xBF70_0100 +
       ``N_ANT`` and 0x0005 as unused, and its sampling and refusal
       sentences left ``ANT_MUTE`` out.
     - low
     - The interface specification describes ``ANT_MUTE`` in Layer IQ
       stream, Antenna stream, Registers and Resets.
     - The bench cases, which the model generates from it.
   * - M8
     - Three figures outside the ECO disagreed with the built block: the
       macro and region table (a 43.2 um west region, where the floorplan
       builds 32.4 um), the scan ports of chains 7 to 13 (given at the
       east), and the read-setup sum (-356 for -345.6).
     - low
     - The tables and the sum follow the built floorplan of release 1.2.
     - The floorplan check in CI, which holds the placed design to the
       floorplan settings.


Release 2.0: full spin with spare cells
---------------------------------------

The change request for release 2.0 was reviewed once before it was filed
(F1 to F5, fixed in the request). The plan's section for the release
(Release 2.0, in the implementation plan) was reviewed once, from the
specification, the interface specification and the plan alone, by a
reviewer who had no part in it (S1 to S11).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Power recovery takes touched paths to 14 ps and one spare gate costs
       39 to 72 ps at SS, so a reach over every register had no solution.
     - high
     - The reach comes from a fix budget against the slack that the
       configuration and control paths keep; the plan names the logic that
       a metal-only fix cannot reach.
     - The plan's budget and slack tables; the floorplan check's reach
       measure on every layout.
   * - F2
     - With the design sources out of the lock, a later change of a
       placement setting or of RTL, model and cases together would pass
       and rebuild a database whose spares no longer match the shipped
       base layers.
     - high
     - After the release the lock holds the design sources again; the
       release record gives the hashes that a clean rebuild equals.
     - ``signoff lock`` after the release; the clean rebuild's hashes in
       the release record.
   * - F3
     - Folding the design patch would point ``design.json`` at a copy that
       no longer exists.
     - high
     - Only the RTL, model and four-state patches are folded in.
     - CI on a clean clone; sign-off's design check.
   * - F4
     - Release 1.3's skew came from the ECO's step that took the earliest
       leaf's driver to RVT, which the request retires.
     - high
     - The routed ECO stage takes the earliest leaf's driver to a higher
       threshold voltage where the spread needs it; spare flip-flops stay
       off the extreme leaves; a goal holds the skew.
     - Sign-off's goals check (``clock_skew_ns`` at most 35.5 ps).
   * - F5
     - The floorplan check read the placed DEF, so a spare resized later
       would pass, and CI no longer ran sign-off's layout and timing checks.
     - medium
     - The spare check runs on the final DEF against the placed one; CI
       runs ``make layout_checks``.
     - CI, with the spare check seen failing on a removed and on a resized
       spare.
   * - S1
     - The folded RTL loads 0 into ``ant_sample`` through its data input,
       which release 1.3's ECO avoided by using the scan multiplexer;
       release 1.2 kept 16 ps there, and a gate costs 15 to 20.
     - high
     - The request keeps the RTL byte for byte, so the full flow's
       synthesis and repair close these paths like any other.
     - Sign-off's slack check at SS on the release layout, and the worst
       ``ant_sample`` and ``response_data`` paths in the spin's record.
   * - S2
     - The interface specification puts every flip-flop on a chain, while
       the first plan left the 129 spare flip-flops off the chains.
     - medium
     - Tried and withdrawn: on the chains, sign-off's equivalence check
       left 3 and 4 spare flip-flops undecided in two layouts, where it
       proved them all off the chains. The spares stay off the chains,
       the interface specification's scan rule names the function's
       flip-flops, and a fix that uses a spare joins it to a chain.
     - Sign-off's ``equiv`` check on the release layout; the scan shift
       simulation through every chain; the plan's Connections section.
   * - S3
     - The budget's low end was 60 ps where its own rows give 53, and
       two-gate fixes (a multiplexer) cost 80 to 90 ps.
     - medium
     - The budget reads 53 to 71 ps, 63 to 81 ps with the sign-off margin,
       and the plan says which fixes fit which paths.
     - The plan's budget table; the slack table from release 1.2's layout.
   * - S4
     - A group's one spare flip-flop cannot retime a datapath stage, which
       would need a stage across a whole bus and change the latency.
     - medium
     - The claim is dropped; the MAC datapath, W1, W2 and the counters at
       the recovery floor are listed as out of reach of a metal-only fix.
     - The plan only.
   * - S5
     - The pattern alone does not bound the reach at 20 um: the gap beside
       the crossing's strap pair and a pair channel's ends with the 4 um
       placement tolerance reach 23 to 24 um.
     - medium
     - Groups beside the strap pair move out to 6 um from it instead of
       being dropped; the plan states the pattern's bound; the check
       measures every register.
     - The floorplan check's reach measure, which fails above 20 um.
   * - S6
     - The section named goals without values, and release 1.3's area goal
       fails on the spare area alone.
     - medium
     - The plan states every target, the area goal raised by the planned
       spare area.
     - Sign-off's goals check with ``signoff/bfw.toml``'s goals.
   * - S7
     - Spare flip-flops joined a leaf only after the tree, so placed
       layouts held 129 unclocked registers.
     - medium
     - Their clock pins go to the ports' nets when they are placed.
     - Sign-off's early check in CI on the placed DEF; sign-off's
       ``equiv`` and ``structure`` checks.
   * - S8
     - Joining a leaf after the tree adds a few fF, which can move a leaf
       by 1.5 to 2 ps and its slew past the sizing target.
     - low
     - The tree builder takes the spares as sinks; only a spare on an
       extreme leaf moves.
     - Sign-off's clocks check and the skew goal.
   * - S9
     - The crossing's density limit was described two ways, with no y
       extent, and repair buffers may fill it again.
     - low
     - The plan gives the box and says that the limit holds in global
       placement only.
     - ``make route_overflow`` on every layout.
   * - S10
     - One tie cell drives 18 to 19 inputs, which the flow cannot split
       since the spares are ``dont_touch``.
     - low
     - The plan states the fanout against the flow's limit of 32.
     - Sign-off's electrical check (fanout).
   * - S11
     - Three ``clk_fh`` spare flip-flops seemed to stand south of the
       ingress.
     - low
     - The plan gives where the ``clk_fh`` registers stand (y = 33 to
       163 um), which covers those groups.
     - The floorplan check's reach measure on every register.


Release 2.1 change request
--------------------------

The request for the ``STATUS`` event flags was reviewed once before it was
filed. Its four findings are fixed in the request and stand here with the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The tree stage joined each spare flip-flop to its nearest leaf, gated
       ones included. A flag register on the leaf behind the ``BAND``
       gate is clocked only on a ``BAND`` write or a core reset, so a late
       section counts in ``LATE_COUNT`` and never sets bit 1.
     - high
     - The plan traces every flag register's clock to ``clk_core``. Two
       chosen spares sat behind gates and move to the register block's
       ungated leaves by a clock wire (plan, Clocks of the flag registers).
     - Sign-off's ``equiv`` and ``clocks`` checks and the bench flag cases
       on the ECO's netlist (``gatesim``).
   * - G2
     - Every tap loads an existing driver, and power recovery left control
       paths at its 14 ps floor; with 20 um of wire more an x1 driver
       loses 19 to 27 ps, and no cell may be resized or buffered.
     - high
     - Each tapped net's slack through its driver at SS with the coupling
       counted twice is read before the change, and a net is tapped only
       above 10 ps plus the tap's cost; otherwise an inverted output of the
       same register or a spare buffer serves (plan, Loads added to
       existing nets).
     - Sign-off's ``slack`` and ``electrical`` checks and the reserved-track
       timing on the ECO's layout.
   * - G3
     - A saturated ``RESET_COUNT`` takes 65,535 resets, 13 to 26 ms of
       simulated time, on the RTL, the netlist and every mutant.
     - high
     - Saturation and the same-cycle rules are proved by a property check
       of the patched register block on smtbmc with z3, outside CI.
     - ``make status_formal`` (33 properties proved) and
       ``make status_formal_faults`` (each property seen failing).
   * - G4
     - The model cannot name the core cycle of a register write, so a
       same-cycle clear and event check nothing, and a mutant that lets the
       clear win survives every run.
     - high
     - The bench holds a clear and its event at least 300 ns apart in both
       orders; the same-cycle rule rests on the property check.
     - The bench flag cases in ``registers``; the property
       ``set_despite_clear`` of each flag, failing on the planted
       ``clear_wins`` copy.


Release 2.1 plan
----------------

The plan's section on the event flags was reviewed once by a reviewer who
read only the interface specification and the plan. Each equation of the
gate-level change was checked against the RTL statement over all 2^24
states of the signals that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The table gave three inputs for the two ``AO22`` read gates. Read
       with the fourth pin left on the tie net, the gate drops the old
       value, so after reset ``OUT_SHIFT`` reads 11 instead of 15.
     - high
     - The table names the old value on both ``B`` inputs, as the ECO
       connects it.
     - Sign-off's ``equiv`` and ``rtl`` checks and the bench on the ECO's
       netlist.
   * - P2
     - If the ``response_data`` clock gate also opened on ``core_reset``,
       an ``ID`` decode during reset would load bit 8 with 1 where the RTL
       loads 0.
     - medium
     - The plan states that the gate opens on ``access_done`` alone, since
       ``response_data`` has no reset.
     - Sign-off's ``equiv`` check.
   * - P3
     - The nets that gain a flag's ``SI`` were not in the tap table.
       ``late_count[1]``, the first choice for bit 1, keeps 59.7 ps and
       about 6 ps above the rule's bound.
     - medium
     - Both flags of ``leaf_39`` join after ``late_count[15]`` (396.0 ps);
       the join nets are in the plan's Scan section.
     - Sign-off's ``slack`` check and the scan shift simulation on the
       ECO's layout.
   * - P4
     - The plan said that the ECO routes on M2 to M6 and that the base
       layers stay, while V1 enclosures are new M1 shapes; which layers
       the ``[frozen]`` check holds was unclear.
     - medium
     - The plan lists the changed masks (M1 to M6, V1 to V5) and how M7 is
       kept: keep-outs on M7's free tracks while the router works.
     - Sign-off's ``frozen`` check (base layers, M7 and V6 unchanged).
   * - P5
     - Nets were matched by simulation only. A decode of
       ``(access_address & 0x1FFF) == 4`` matches on addresses 0 to 0xB and
       the beam window, and would let a write to 0x8004 clear the flags.
     - medium
     - The query also drives every address one bit away from 0x0000 and
       0x0004, and sign-off's equivalence check proves the result.
     - ``scripts/status_query.py`` (seen failing on a netlist whose
       ``STATUS`` decode drops an input) and sign-off's ``equiv``.
   * - P6
     - The interface specification's Scan section still said that every
       spare flip-flop is on no chain.
     - low
     - It counts the four flag registers on the chains and 127 spare
       flip-flops off them.
     - The scan shift simulation on the ECO's layout.
   * - P7
     - Some figures did not add up (a tap's margin, the two leaves'
       distances to the spread's ends, the longest read wire).
     - low
     - The tap table and the clock margins are corrected; wire lengths
       come from the ECO's layout in its run record.
     - The run record of the ECO.
   * - P8
     - The Resets table said that ``rst_fh_n`` keeps the flags, while the
       text says that it sets bit 4.
     - low
     - The table says that a section cut short by ``rst_fh_n`` sets bit 4.
     - The bench case in ``reset_fh`` (bit 4 set, others kept).


Four-column derivative request
------------------------------

The request for ``bfw_n4`` was reviewed once before it was filed. Its four
findings are fixed in the request and stand here with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - At four columns the beam table builds half 0 alone, so a ``BEAM``
       access to antennas 4 to 7 ends at once (reads 0, writes ignored),
       while the model stored and replayed every address. The four-column
       registers and reset cases would have expected the written word.
     - high
     - The interface specification states what a ``BEAM`` access at an
       antenna at or above ``N_ANT`` does, and the model masks it the same
       way before any four-column case is generated.
     - The model's unit test of the mask, and the four-column
       ``registers`` and reset runs on the RTL and netlists.
   * - H2
     - ``make cases`` compared the whole ``tests/cases`` tree with the
       unpatched model's output, so a committed four-column folder would
       fail CI on its first landing.
     - medium
     - ``make cases`` holds only the twelve eight-column files to the
       unpatched model, and ``make n4_cases`` holds the four-column folder
       to the patched model at ``N_ANT`` = 4.
     - CI, with each check seen failing on a changed case.
   * - H3
     - CI was about 27 minutes, and the derivative's bench, mutant and
       coverage runs take as long as the block's, so overlapping only the
       layouts would bring it near 40 minutes.
     - medium
     - Each product's whole chain runs side by side in its own build
       folder, the block's at 8 threads and the derivative's at 6.
     - The recorded CI rehearsal.
   * - H4
     - Sign-off's size check allows 1.5 times the locked ``cells`` setting
       of 88,000, so a derivative that kept half 1 or all eight columns
       would pass it.
     - medium
     - The floorplan check holds the derivative to exactly nine macros,
       and the first synthesis record gives each unit's cells against the
       eight-column build.
     - The floorplan check on the derivative's placed layout, seen
       failing on a DEF with a macro more, and the first synthesis record.


Four-column derivative plan
---------------------------

The plan's section on the derivative was reviewed once by a reviewer who had
no part in it and read only the implementation specification and the plan.
The first placement then set the outline (214.272 x 142.56 um), so the plan's
figures are those of the fixed outline, and the findings below were worked
on the estimate of 222.912 x 149.04 um that the review saw.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - 222.912 um is 72 periods and 27 tracks of M7, so the east edge cut
       the chip's 73rd reserved bundle (11 of 16 tracks inside). The plan
       said 72 periods and 36 tracks.
     - medium
     - The width rule also asks that the die end outside tracks 16 to 31
       of a period. The fixed width, 214.272 um, is 69 periods and 36
       tracks, so every bundle lies whole inside the die.
     - The GDS check of reserved tracks and the track-use report on the
       derivative's layout.
   * - Q2
     - The SRAM clock lead was carried over from the block without an
       estimate. The branch's extra 150 um would cost about 120 ps at the
       plan's wire figure, and delay buffers can only lower the lead.
     - medium
     - The lead is read on the derivative's own layout. The first routed
       layout led by only 70.7 ps at SS and 33.2 ps at FF at the east end,
       so two buffers now stand in front of the register tree's root once
       the tree is built, which raises every lead alike: 124.6 to 148.0 ps
       at SS and 64.0 to 85.7 ps at FF once routed.
     - ``make n4_sram_clocks`` on the routed layout.
   * - Q3
     - The W1 to W2 route is about 212 um and W2 to W3 about 138 um,
       longer than the block's 200 and 100 um budgets.
     - low
     - The plan budgets 215 and 140 um (278 and 436 ps of slack at SS).
     - Sign-off's ``slack`` check.
   * - Q4
     - The read-path slack left out the 10 ps derate of the unshared clock
       branches.
     - low
     - 350 ps.
     - Sign-off's ``slack`` check.
   * - Q5
     - The IR estimate covered VDD alone. VSS has 12 bumps to VDD's 15,
       about 7.9 mW a bump.
     - low
     - Each rail is estimated on its own, VSS near 1.3%.
     - Sign-off's ``ir`` check.
   * - Q6
     - About 520 flops a core chain counted every register as
       ``clk_core``.
     - low
     - The chains hold 412 or 413 flops on ``clk_core``, 1,091 on
       ``clk_fh`` and 95 on ``clk_reg``.
     - The floorplan check and the scan shift simulation.
   * - Q7
     - The ``clk_core`` pin's track 1 is not the block track nearest the
       middle.
     - low
     - The reason is corrected: track 1 has the VSS strap between it and
       the reserved bundle.
     - The floorplan check of pin sides.
   * - Q8
     - The clock paragraph put the ``iq_*`` port registers 25 um from
       their pins, against the block's 10 um.
     - low
     - The paragraph no longer places them; placement puts them beside
       their pins, and sign-off times the port budgets.
     - Sign-off's ``slack`` check of the port budgets.
   * - Q9
     - 384 W1 wires over the read-pin span alone would use about 91% of
       its M6 tracks.
     - low
     - The W1 buses use M6 over the whole row and the band's top; the plan
       counts the full row (about 40%).
     - The global route's overflow on the derivative.
   * - Q10
     - The plan tied the outline to the derivative's closure, while the
       specification fixes it at RTL freeze.
     - low
     - The outline is fixed from the first placement in this pass, and the
       plan gives it. It joins the derivative's locked limits through the
       lock.
     - The floorplan check of the die.
   * - Q11
     - Some estimates disagreed (35,000 synthesized against 44,000 placed,
       a spare group of 11 cells).
     - low
     - The plan gives the first synthesis and placement figures, and
       groups of 10 cells with a domain flip-flop in some.
     - The first synthesis record.


Port defects of release 2.1
---------------------------

Two defects of release 2.1's function at the ports were filed after its
sign-off, each with its input, what came out and the cause. They stand here
with the repair and the runs that cover it. Release 2.2 of the block and
``bfw_n4`` carry the repair (plan, Port repair); release 2.1 keeps both
(integration notes, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A section cut by ``rst_fh_n`` while it waits for a slot or is queued
       behind another is not dropped: the decompressor ends it as a whole
       section, the expander never learns of the cut, and the section later
       takes a free slot and writes the records that it received, holding
       the stream back until then. A cut beam-ID section is applied. Where
       the cut section's own beats fill the crossing, its abort word is not
       read at all until a slot frees.
     - high
     - The crossing looks ahead for the abort word behind the beats that
       it holds; the decompressor withdraws or reports the cut section and
       drops its beats, and the expander drops it from the preparation
       stage or the walk with its pending write, so it takes no slot that
       it has not taken and writes nothing more.
     - Bench run ``reset_fh``: the defect report's two inputs, a cut
       section whose abort waits behind 32 payload beats, and a beam-ID
       section cut in its trailing beats; each fails on release 2.1's RTL.
   * - P2
     - Before the first switch after ``rst_core_n`` a section takes slot 0,
       which the array reads, and its writes wait while the array reads
       the same macro pair. At one or two layers with the IQ stream back to
       back the writes wait for the whole symbol and are suppressed and
       counted late at the next ``iq_first``.
     - medium
     - No section takes the slot that the array reads: before the first
       switch a section takes slot 1 or waits for the switch. No write then
       meets a read of its slot, and the write hold is removed.
     - Bench run ``slots``: the defect report's input at one and at two
       layers, and a section that waits for the switch while slot 1 fills
       for another symbol; each fails on release 2.1's RTL.
