Antenna mute ECO (release 1.3)
==============================

Release 1.3 adds ``ANT_MUTE`` (0x0005) and moves ``ID`` to 0xBF70_0200 +
``N_ANT``, as an ECO on the routed database of release 1.2 that make
rebuilds from the frozen sources (the layout of b57ef8e, ``final.def``
sha256 4e7987709750). The plan is the implementation plan's Antenna mute
section, and its review findings are in the design review table.

Runs: on 2026-12-26, in the working tree at the commits named, with the
ECO stages run by make on 8 threads (``make ant_mute``: edit, repair and
finish stages, then the GDS merge, about 100 s). Timing in the trials is
the flow's, on sign-off's extraction of the stage's DEF; skew, slew,
equivalence and the figures below are sign-off's, from ``signoff run
signoff/bfw_mute.toml`` on the ECO's ``final.def``.

The change as placed
--------------------

The ECO adds 88 scan flip-flops (``config_ant_mute``, ``u_apply.ant_mute``,
bits 47 to 40 of each delay-line stage, and five bits in each MAC column),
one clock gate with a buffer behind it, the register block's decode and
read path, the output stage's enables and scan-input gates, a buffer beside
each register that the change reads, and the repair buffers of its own
long nets. It removes no cell. Every start cell was locked while the new
cells were legalized, so none moved. After routing one start cell changes
its threshold voltage in place, the driver of the earliest ``clk_core``
leaf (trial A10).

.. list-table:: Added cells by group (``scripts/eco_picture.py``)
   :header-rows: 1

   * - group
     - cells
     - where
   * - register block: register, gate, decode, read path, taps
     - 80
     - west region, x 14 to 28 um, y 16 to 49 um
   * - apply control and delay line
     - 72
     - west region and the central channel, x 15 to 86 um, y 0 to 90 um
   * - column pipeline: 40 registers, the inverter ahead of each, and one
       behind each column's last
     - 88
     - beside each column's stage registers, x 194 to 292 um
   * - output stage: 8 enables and 256 scan-input gates
     - 264
     - beside each column's ``ant_sample`` registers, x 288 to 293 um
   * - repair buffers of the new long nets
     - 21
     - along the central channel and the south edge, x 19 to 258 um

The 88 registers joined the chains of their neighbours, which now hold 721
to 753 flip-flops on ``clk_core`` (within 10%), and the ECO writes the chain
record again. MAC column 4's first and second multiplier stages clock
their mute bits from a sibling leaf of the same gate, since the
neighbours' leaves carry the block's latest registers.

Trials
------

Each trial is the ECO rebuilt on the unchanged start; the failing ones
never landed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A1
     - read path merged at the last gate ahead of ``response_data``
       (inverters replaced by two-input gates, an OR added elsewhere); no
       repair of new nets
     - ``w3_mute`` -80.2 ps (a 62 fF delay-line net, slew 1 ns);
       ``response_data[4]`` -57.6 ps (the OR2 alone 47.6 ps, the decode's
       loads on ``access_address`` slower by 34 ps)
   * - A2
     - new nets repaired with every start cell and net held; read path
       through ``response_data``'s scan multiplexer
     - new registers +116 ps; ``u_band_gate`` enable -31.8 ps,
       ``response_data[12]`` -6.2 ps, ``iq_ready`` -3.3 ps: the new loads
       on ``access_data``, ``bridge_state`` and the core reset's tree
   * - A3
     - each register that the change reads gets one buffer beside it
     - setup +12.5 ps (flow), 0 start cells moved, 990 nets rerouted
   * - A4
     - sign-off on A3
     - ``equiv`` failed on ``response_data[9:0]``: the read decode did not
       exclude the beam state, which the golden reads from the beam table
       (a state that no access reaches). With the decode qualified, ``equiv``
       and ``rtl`` pass. The netlist also named a cell and a net alike,
       which the sign-off netlist reader refused.
   * - A5
     - sign-off's clocks on A4
     - slew 69.6 ps at TT (limit 60) at ``config_ant_mute``, whose gate
       drove its 8 registers directly; skew 36.4 ps against release 1.2's
       35.5, column 4's ``m1_mute`` having loaded the latest leaf (+1.3 ps
       at the late end)
   * - A6
     - a buffer behind the new gate; column bits on a latest leaf take the
       earliest sibling leaf within 20 um
     - slew 38.0 ps; skew 35.70 ps
   * - A7
     - A6, with the stage's control registers moved to the sibling leaf
       too
     - rejected: the sibling became the latest leaf (353.6 ps) and setup
       fell to +9.2 ps (flow)
   * - A8
     - A6, with the eight long nets from the delay line to the columns at
       three times the minimum spacing: in the SPEF, one of their repair
       segments had added 0.74 fF to the net behind column 4's first
       multiplier gate
     - skew 35.48 ps, setup +13.5 ps; recorded run then failed the
       electrical check: the scan enable's leaf net in the register block,
       with the read path's 13 new inputs, at 322.3 ps against 320 at SS
   * - A9
     - A8, with one buffer taking the scan enable to those gates
     - flow's clock spread 41.0 ps against release 1.2's 40.7 (the router's
       moves around the change), so the skew would miss again
   * - A10
     - A9, with the earliest leaf's driver (row 0 pair 0's read-gate
       registers, 3 ps ahead of the next leaf, 40 ps of launch setup) taken
       from LVT to RVT after routing
     - recorded run SIGNOFF PASS: skew 33.2 ps, setup +13.3 ps, hold
       +1.9 ps; but the incremental global route left 10 gcell edges over
       the derated capacity, against release 1.2's 3, because of the wide
       spacing
   * - A11 (release)
     - A10 without the wide spacing; the ECO counts its own global-route
       overflow after clearing the markers that release 1.2's global route
       left in the database (10 on A10's wiring, as the router reported)
     - 0 overflowed edges; recorded run SIGNOFF PASS: skew 33.1 ps, setup
       +13.3 ps, hold +1.9 ps

Equivalence
-----------

Sign-off's ``equiv`` (against the patched RTL as synthesized by the frozen
script) and ``rtl`` pass. The flow's own proof of the ECO's netlist against
the patched RTL, with release 1.2's synthesis hints, ended without an answer
after 300 s and again after 900 s (no relation found between the
registers), and with the patched synthesis's hints after 266 s. The proof
now goes in two steps: the patched RTL against its own synthesis (17 s),
and the ECO's netlist against that synthesis (27 s); ``make
ant_mute_equiv`` runs both. A copy of the ECO's netlist with one output
enable's OR made an AND failed the second step.

Checks seen to fail
-------------------

- ``scripts/ant_mute_cases.py`` failed on a copy of the cases with one
  line of ``reset_reg`` changed outside ``ID`` and 0x0005.
- The ECO script's inverter count stopped when one output register's
  inverter was made a buffer.
- ``scripts/compare_lef_pins.py`` failed on a copy of the LEF with one
  ``ant_data`` pin moved.
- The two-step proof failed on the damaged netlist above.

Figures against release 1.2
---------------------------

Sign-off's figures from the recorded whole run of each configuration:
release 1.2 from its release record, release 1.3 from ``signoff run
signoff/bfw_mute.toml --record`` on the layout of commit dcc3e20 (ECO
``final.def`` sha256 4a65483ac15b, ``final.gds`` 8663d0f2563c), which
ended SIGNOFF PASS with 30 checks passed (``signoff-excerpt-1.3.txt``,
``paths-excerpt-1.3.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - cells added, removed, moved, resized
     -
     - 525, 0, 0, 1
     - moved at most 1,175
   * - nets rerouted (sign-off's count; the ECO destroyed and rerouted 994)
     -
     - 1,045 of 66,224 (1.6%)
     - at most 3,311
   * - power at TT on the workload, no antenna muted
     - 154.9 mW
     - 155.0 mW
     - at most 156.4
   * - standard-cell area
     - 9,367.9 um2
     - 9,434.7 um2
     - at most 9,480
   * - placed cells
     - 58,745
     - 59,270
     -
   * - setup WNS at SS (``func``)
     - +13.4 ps
     - +13.3 ps
     - at least +10
   * - hold WNS (at FF; SS)
     - +2.0 ps; +19.9 ps
     - +1.9 ps; +19.9 ps
     - met
   * - hold cells
     - 453
     - 453
     - at most 1,000
   * - ``clk_core`` skew (largest over corners, at SS)
     - 35.5 ps
     - 33.1 ps
     - at most 35.5
   * - clock slew at TT, port skew
     - 32.7 ps, 14.3 ps
     - 38.0 ps, 12.7 ps
     - at most 60 ps, 35.45 ps
   * - mean ``clk_core`` arrival at SS, TT, FF
     - 310.1, 232.2, 188.4 ps
     - 310.4, 232.4, 188.6 ps
     -
   * - static IR drop, worst rail
     - 2.19%
     - 2.20%
     - at most 3%
   * - throughput, latency (``workload``)
     - 176.3 M RE/s, 17 cycles
     - 176.3 M RE/s, 17 cycles
     - at least 176, at most 21
   * - global-route overflow (gcell edges over the derated capacity)
     - 3
     - 0 in the ECO's incremental global route
     - at most 3
   * - SRAM clock leads at SS, FF (window 70 to 155, 40 to 150 ps)
     - 99.4 to 125.4, 49.7 to 73.1 ps
     - 99.3 to 125.2, 49.6 to 72.9 ps
     - 5 ps inside the window
   * - SLVT share
     - 6.7%
     - 6.7%
     - at most 25%
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0 (120 windows)
     - 0
   * - bench, coverage, mutants
     - pass
     - pass: 12 runs with the mute cases, lines 99.75% and branches 98.3%,
       28 of 30 and 18 of 20 caught
     - pass

The hold cells are those of release 1.2: the ECO's own paths met hold at
FF by 11.5 ps or more, so its hold repair did not run. The one resized cell
is the earliest leaf's driver (``BUFx6f`` from LVT to RVT). The own checks
on the ECO's layout (``make ant_mute_own_checks``) pass: scan shift through
all 16 chains (11,366 flops in 1,347 cycles), the four-state run with
``ANT_MUTE`` known from 30.3 ns, SLVT 6.7%, GDS layers and reserved tracks,
track use, and the SRAM clock window.

DRC
---

Sign-off's DRC deck runs on 120 of the die's 600 windows of 10 um. The
ECO changed 230 windows: 81 hold new cells, and the rest rerouted wires,
most of them on the long nets to the columns and the scan links
(``scripts/eco_windows.py``, which reads the added cells from the two
DEFs and the rerouted nets from the ECO's list). The recorded run's draw
and four more (``make drc_seeds DRC_CONFIG=signoff/bfw_mute.toml
DRC_SEEDS="1 2 3 4"``, in two calls) checked 290 windows together, 173 of
the 230, with no judged marker in any draw.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - judged markers
   * - recorded run
     - 120
     - 120
     - 0
   * - seed 1
     - 120
     - 68
     - 0
   * - seed 2
     - 120
     - 43
     - 0
   * - seed 3, 4
     - 120 each
     - 72, 43 (counted against the recorded run and seed 3 alone)
     - 0, 0

The 57 changed windows that no draw checked are listed in
``runs/ant-mute-drc-windows-1.3.txt``.

Not run, not covered, or left alone
-----------------------------------

- The bench checks the latency as an upper bound (9 plus the run's largest
  ``LAYERS``), so an unchanged latency is exact only at eight layers (17
  cycles in ``workload``).
- "The reset value applies before the first ``iq_first`` after
  ``rst_core_n``" has no effect at the ports, because the IQ path discards
  every transfer before that ``iq_first``.
- No mutant of the official draw fell in the mute logic. Three more draws
  (seeds 2 to 4) put one there (``m2_mute`` stuck at 1), which ``rate``
  caught.
- The base has no spare cells, so a later metal-only change is not possible
  on this layout.
- The output stage's 256 scan-input gates are named after their whole
  register (``ant_mute_column0_output_sig_column\[0\]...``), because the
  script took the bit number from the escaped name and fell back to all of
  it. The names are unique and the netlist reads back; they were left so.
- The own reserved-track check's setup margin fell from +10.1 to +7.4 ps
  (see the release record), from the eight new registers on
  ``u_apply``'s gated clock net.
- The configuration's goals hold power to 156.4 mW, tighter than release
  1.2's 157.5 mW goal, which is therefore not listed again.
