Bowerbird-BFW integration notes
===============================

Bowerbird-BFW is one hardened level, ``bfw``, that serves one eight-antenna
group of the radio-unit SoC. The section stream and the layer IQ samples
enter on its west edge, and one complex sample per antenna leaves on its east
edge. The block uses M1 to M7 for signals and power, leaves one third of the
M7 tracks to the chip's buses, and takes its supply from bumps on its M7
straps. The ports and their behaviour are defined in the Bowerbird-BFW
interface specification.

The figures below are from sign-off's recorded run of release 1.2 (commit
b57ef8e) and from the hand-off views of the same layout. A figure from
another run names that run. Releases 1.3 to 2.2 change only what the next
four sections describe.


Release 2.2: port repair
------------------------

Release 2.2 is release 2.1's function with its two defects at the ports
mended (interface specification, Symbol slots and Resets; plan, Port
repair). A section cut by ``rst_fh_n`` is dropped wherever it stands: it
makes no further write, takes no slot that it has not taken and holds
nothing back, and ``RESET_COUNT`` counts it once. Before the first slot
switch after ``rst_core_n`` no section takes slot 0, which the array reads,
so sections for a second symbol sent before that switch wait for it and hold
the stream. ``ID`` reads 0xBF70_0408 for ``N_ANT`` = 8 (0xBF70_0404 in
``bfw_n4``), which tells software that the repair is present. Nothing else
at the ports changes.

Release 2.2 is a new layout, made by release 2.0's flow with two changes
(plan, Release 2.2) from the repaired sources, on release 2.0's outline,
macro places, reserved M7 tracks, power grid and spare groups. Its hand-off LEF matches release 1.3's pin table in
size, pins, pin shapes and pin order (``make handoff_pins``), so a top
built against release 2.1's LEF takes release 2.2's unchanged. Every cell
is placed anew, so the Liberty models (the same arcs, with the new port
timing), the GDS, the netlists and the SPEF are new throughout. The four
``STATUS`` flag registers are flip-flops of their own on the ``clk_core``
chains, the chains are as in the table under Scan below, and all 1,211
spare cells, 131 flip-flops among them, are unused.

.. list-table:: Release 2.2 beside release 2.1 (sign-off's recorded runs)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - power on the workload
     - 154.9 mW
     - 156.0 mW
   * - static IR drop, worst rail
     - 1.04%
     - 1.04%
   * - standard-cell area
     - 9,551.8 um2, 149.2 of it spare cells
     - 9,628.9 um2, 149.2 of it spare cells
   * - setup at SS, hold at SS and FF
     - +14.3 ps, +0.86 ps
     - +15.7 ps, +1.87 ps
   * - setup at SS with the reserved tracks switching (coupling x 2)
     - +10.9 ps
     - +14.0 ps
   * - ``clk_core`` skew, port registers from the mean
     - 28.6 ps, 13.9 ps
     - 33.7 ps, 10.4 ps
   * - hand-off Liberty against the flat block, SS and FF
     - within 4.43 and 4.12 ps
     - within 4.76 and 4.47 ps


Release 2.1: STATUS event flags
-------------------------------

Release 2.1 is release 2.0 with four sticky event flags in ``STATUS`` bits
1 to 4, which software can read instead of reading and clearing the four
counters (interface specification, Event flags). ``ID`` reads 0xBF70_0308
for ``N_ANT`` = 8, which tells software that the flags are present. A flag
is set by every event that its counter counts, a write of 1 clears it, and
``rst_core_n`` clears it; ``rst_fh_n`` and ``rst_reg_n`` keep it. Nothing
else at the ports changes.

The change is made in metal alone on release 2.0's layout, with 42 of its
spare cells: every cell keeps its master, place and threshold voltage, and
the fill is the same. The outline, pins, pin shapes and pin order are
release 1.3's (``make status_handoff`` at commit 1f5b49d holds the
hand-off LEF to the pin table), so a top built against release 2.0's LEF takes release 2.1's
unchanged. The Liberty models have the same arcs, with port timing read
again from the new layout; the GDS, netlist and SPEF are new.

.. list-table:: Masks of the metal-only revision
   :header-rows: 1

   * - layers
     - change
   * - base layers (wells, implants, active, gate, contacts, M0, V0)
     - none
   * - M1
     - new via enclosures at the spare cells' pins; no M1 wire
   * - V1 to V5, M2 to M6
     - rerouted nets, in the west region (x below 45 um, y below 125 um)
   * - V6, M7
     - none (the reserved M7 tracks are as before)

The four flag registers are spare flip-flops on ``clk_core`` leaves of the
register block and sit on scan chain 0, which grows from 728 to 732
flip-flops (chain 7 holds 728 and the other ``clk_core`` chains 727); 127
spare flip-flops stay off the chains.

.. list-table:: Spare cells left after release 2.1
   :header-rows: 1

   * - region
     - groups
     - left
   * - west
     - 24
     - 20 ``clk_core`` flip-flops and the 11 domain flip-flops, 20 ``NAND2x2``, 19 ``NOR2x1``, 35 ``INVx2``, 22 ``BUFx4``, 21 ``AO21x2``, 18 ``OA21x2``, 19 ``AO22x2``
   * - east
     - 48
     - all, 48 of each type (96 ``INVx2``)
   * - central channel
     - 24
     - all, 24 of each type (48 ``INVx2``)
   * - bank-pair channels
     - 24
     - all, 24 of each type (48 ``INVx2``)

The groups next to the register block that the change used
(``spare_000`` to ``spare_002`` and ``spare_012`` to ``spare_015``) keep
only a few cells; a later fix of the register block finds whole groups at
``spare_003``, ``spare_004``, ``spare_016`` and above.

Release 2.1 has two defects at the ports, which release 2.2 mends: a
section cut short by ``rst_fh_n`` (interface specification, Resets) and
the slot that a section takes before the first switch after ``rst_core_n``
(interface specification, Symbol slots). Where the interface specification
states the repaired behaviour, release 2.1 differs as follows.

* Before the first ``iq_first`` that finds its slot after ``rst_core_n``,
  release 2.1 takes slot 0 like any free slot (slot 0 first when both are
  free), and the writes into it wait for the cycles in which the array does
  not read the same macro pair, so at one or two layers with the IQ stream
  back to back they wait for the whole symbol, and if the next ``iq_first``
  is their own symbol's, the rest are suppressed and counted late.
  Real-time traffic leaves idle cycles at one or two layers and does not
  meet this; test sources and bring-up patterns can, unless they leave a
  gap in the IQ stream.
* In release 2.1 a section cut by ``rst_fh_n`` that waits for a slot or is
  queued behind another section holds the stream back, then takes a free
  slot and writes the records that it received, or its beam for a beam-ID
  section cut in its trailing beats.


Release 2.0: full spin with spare cells
---------------------------------------

Release 2.0 has release 1.3's function exactly (``ID`` 0xBF70_0208,
``ANT_MUTE`` at 0x0005) and was synthesized, placed and routed again from
the RTL on the same outline and pins. Its hand-off LEF matches release 1.3's
pin table in size, pins, pin shapes and pin order
(``scripts/compare_lef_pins.py --table runs/pins-release-1.3.csv``, run by
``make handoff_pins``), so a top built against release 1.3's LEF takes
release 2.0's unchanged. The Liberty models have the same arcs with the new
layout's port timing, and the GDS, netlists and SPEF are new throughout.
The power grid and the reserved M7 tracks are as before.

The block now holds 120 groups of spare cells for a fix in metal alone: in
each group a scan flip-flop, a ``NAND2x2``, a ``NOR2x1``, two ``INVx2``, a
``BUFx4``, an ``AO21x2``, an ``OA21x2``, an ``AO22x2`` (a multiplexer with one
inverter) and a ``TIELOx1`` whose output holds the gates' inputs and the
flip-flop's ``D`` low, all LVT. They stand on a 16 um grid in the west and
east regions, in two rows along the central channel and three up each
bank-pair channel, so that every register has a group within 20 um. Eleven
west groups also hold a ``clk_fh`` or ``clk_reg`` flip-flop. Every instance
and net of theirs begins with ``spare_``. Each spare flip-flop is clocked
from a leaf of its clock, with its data and scan inputs tied low, and is on
no scan chain, so the chains and the scan shift are as long as in release
1.3.

.. list-table:: Release 2.0 beside release 1.3 (sign-off's recorded runs)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - power on the workload
     - 155.0 mW
     - 154.9 mW, 0.12 mW of it the spare flip-flops' clock pins
   * - mean ``clk_core`` arrival at SS and FF
     - 310.4 ps, 188.6 ps
     - 309.5 ps, 189.2 ps
   * - port registers from the mean
     - 12.7 ps
     - 14.2 ps
   * - static IR drop, worst rail
     - 2.20%
     - 1.04%
   * - standard-cell area
     - 9,434.7 um2
     - 9,551.8 um2, 149.2 of it spare cells
   * - setup at SS with the reserved tracks switching (coupling x 2)
     - +7.4 ps
     - +13.1 ps (the first release layout, commit 0908589: +6.9 ps,
       into row 0 pair 3's write address)
   * - hand-off Liberty against the flat block, SS and FF
     - within 4.21 and 3.77 ps
     - within 4.43 and 4.12 ps

A metal-only fix changes V1 to V6 and M2 to M7. It takes a spare's inputs
off the group's tie net and onto the nets it needs, connects the spare's
output, and reroutes those nets. Cells, their M1 and the fill stay where
they are. A fix that uses a spare flip-flop rewires its ``D`` and its loads,
keeps its clock leaf, and joins it to its domain's chain by ``SI`` and
``SE`` between two neighbours. It is signed off like release
1.3's ECO, with a ``[frozen]`` table that keeps every cell in place, and
the block's views are written again. A fix fits where its path keeps the
slack: about 63 to 81 ps for one gate within 20 um at SS, which the
configuration paths have and the MAC datapath does not.


Release 1.3: antenna mute
-------------------------

Release 1.3 is release 1.2 with the ``ANT_MUTE`` register (0x0005), made as
an ECO on release 1.2's routed layout. Bit ``a`` forces antenna ``a``'s 32
bits of ``ant_data`` to 0 from the next symbol on, without touching the
beam and weight sections (interface specification, Antenna stream and
Registers). Software tells the two releases apart by ``ID``: 0xBF70_0208
(at ``N_ANT`` = 8) from release 1.3 on, 0xBF70_0108 before, where 0x0005
reads 0 and ignores writes. ``rst_core_n`` clears ``ANT_MUTE``, and
``rst_fh_n`` and ``rst_reg_n`` keep it.

The block's outline, pins and pin shapes are unchanged: release 1.3's LEF
equals release 1.2's but for the header line that names its source
(``scripts/compare_lef_pins.py``, run by release 1.3's ``make
ant_mute_handoff``). The
Liberty models have the same arcs, with port timing from the new layout.
The GDS, the netlists and the SPEF hold 525 more cells and the nets that
the ECO rerouted. The ports' timing, the clock pins and the power grid are
as in release 1.2, so a top built against release 1.2's views takes release
1.3's without change.

Release 1.2's layout has no spare cells, so release 1.3's change needed new
cells; release 2.0 adds spare cells.


Outline and pins
----------------

The block is 295.488 x 196.56 um (58,081 um2), with its origin at the
south-west corner. Every signal pin sits on the die edge.

.. list-table:: Pins of release 2.2's hand-off LEF, the same from release 1.3 on (um from the south-west corner)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position
   * - west
     - ``iq_*``
     - 39
     - M4
     - y = 85.152 to 103.416
   * - west
     - ``sec_*``
     - 67
     - M4
     - y = 113.568 to 128.568
   * - east
     - ``ant_data``
     - 256
     - M4
     - y = 22.560 to 174.072, by antenna below
   * - east
     - ``ant_first``, ``ant_valid``
     - 2
     - M4
     - y = 98.592 to 98.712
   * - south
     - ``reg_*``, ``clk_fh``, ``clk_reg``, the three resets, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 121
     - M3
     - x = 2.016 to 31.338
   * - south
     - ``clk_core``
     - 1
     - M7
     - x = 147.520 to 147.552 (track 1 of period 48)

.. list-table:: ``ant_data`` pins on the east edge, release 2.2's hand-off LEF
   :header-rows: 1

   * - antenna
     - bits
     - y (um)
   * - 0
     - 31 to 0
     - 171.072 to 174.072
   * - 1
     - 63 to 32
     - 146.976 to 149.976
   * - 2
     - 95 to 64
     - 127.392 to 130.392
   * - 3
     - 127 to 96
     - 98.784 to 101.784
   * - 4
     - 159 to 128
     - 74.784 to 77.784
   * - 5
     - 191 to 160
     - 70.656 to 73.656
   * - 6
     - 223 to 192
     - 46.560 to 49.560
   * - 7
     - 255 to 224
     - 22.560 to 25.560

The M4 pins lie on M4 tracks (y = 0.012 + 0.048k) and the M3 pins on M3
tracks (x = 0.009 + 0.036k), counted from the block's origin with the kit's
track offsets. ``VDD`` and ``VSS`` are pins on the M7 straps (see Power and
bumps).


Placing the block
-----------------

The chip places eight instances for its 64 antennas. Each instance's east
edge faces the block that reads its antennas, across a channel, and that
reader works to the budget in Antenna outputs. Instances can be stacked
north to south. For example, an instance in MX below one in R0 turns both
south edges to the channel between them, so one channel carries the clocks,
resets, register port and scan of the pair.

Orientation
~~~~~~~~~~~

The block may be placed in R0 or MX, but not in MY or R180. Mirroring about
a vertical axis would put the antenna edge on the west, and it would move the
reserved bundles to tracks 25 to 40 of each period, because the block is
4,617 M7 tracks wide (96 periods and 9 tracks). In MX the antennas run from
the south-east corner instead of the north-east, and the south-edge pins are
on the north edge.

Grid
~~~~

The block's M7 tracks lie at x = 0.016 + 0.064k from its west edge, as the
kit's tracks do. The block's track 0 must fall on track 0 of a 48-track
period of the chip's bus pattern, so that the block's tracks 16 to 31 are
the chip's bus tracks. The x origin of every instance is therefore a
multiple of 3.072 um from the origin of that pattern.

The M3 pins on the south edge add a second condition. The M3 pitch is
0.036 um, and 3.072 um is not a whole number of M3 pitches, so the pins land
on the chip's M3 tracks only when the x origin is also a multiple of
0.036 um. With the bus pattern starting at the chip's origin, both hold when
the x origin is a multiple of 9.216 um (three periods, 256 M3 pitches). The
hand-off test top placed the block at (9.216, 10.8) um in R0 and routed to
``clk_core``, ``iq_data[0]`` and ``ant_data[0]`` and across the reserved
tracks with no violation.

In y the M4 pins must land on the chip's M4 tracks. In R0 the y origin is a
multiple of 0.048 um. The block is 4,095 M4 pitches high, so in MX the y
origin must be 0.024 um more than a multiple of 0.048 um.

Sixteen instances at four columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the chip takes four-antenna groups, it places sixteen instances, and the
block is built again with ``N_ANT`` = 4. This layout and its views do not
serve for that. With four columns only antenna half 0 remains, so the block
has four MAC columns and one macro row of nine macros (the beam-table macro
and eight bank macros), and ``ant_data`` is 128 bits wide. The run record
"First synthesis and the number of antenna columns" puts it at about 44,000
placed cells. The outline is derived again by the plan's rule (Bowerbird-BFW
implementation plan, Die size), so the size, the pin positions, the power,
the IR drop, the insertion delays and the scan-chain lengths all change and
are signed off again. The rest of the interface, the clocks, resets and port
budgets, the M7 track plan with its straps on tracks 7 and 38, the bump
rules and the placement rules above stay as they are.


Reserved M7 tracks
------------------

The chip reserves one third of the M7 tracks for its north-south buses to
the other instances. Tracks are counted from the first M7 track at the
block's west edge.

.. list-table::
   :header-rows: 1

   * - tracks (period p = 0 to 95)
     - x of the track centres from the west edge
     - use
   * - 48p + 16 to 48p + 31
     - 1.040 + 3.072p to 2.000 + 3.072p um
     - reserved for the chip's buses, 16 tracks a period, 1,536 in all
   * - 48p + 15 and 48p + 32
     - 0.976 + 3.072p and 2.064 + 3.072p um
     - empty. The block keeps them free, and the chip must too.
   * - all others
     - 0.016 + 0.064k um
     - the block's signals and power straps

The last, partial period (tracks 4,608 to 4,616) has no reserved track.

Tracks 15 and 32 keep every block signal at least two pitches from a chip
bus (Bowerbird-BFW design review, S2). A chip wire on track 15 or 32 would
run one pitch from block signals on tracks 14 and 33 and would break the
block's timing. The LEF marks the reserved tracks. A comment at its top
lists the tracks, their centres and the open band of every period, and its
M7 obstruction leaves only those bands open (0.992 to 2.048 um into each
period), so the chip's router can use tracks 16 to 31 and nothing else.

The block is signed off with the reserved tracks empty. It was also timed
with a wire on every reserved track, both as grounded wires in sign-off's
timing and with the couplings to the bus wires doubled (a Miller factor of
2, for a bus that switches against the block wire). On the layout of
release 1.2 ``make reserved_timing`` read setup +13.4 ps at SS and hold
+2.2 ps at FF with grounded wires, and setup +10.1 ps at SS with the
couplings doubled, the same as on its own extraction with the tracks empty
(+10.1 ps at the same clock-gate enable). That own check extracts with
OpenROAD as sign-off does, but keeps every coupling, and reads setup 3.3 ps
below sign-off's +13.4 ps on the empty tracks (run record "Reserved M7
tracks switching against the block"). From release 2.0 the routed ECO
repairs setup and recovers power on that timing with the couplings doubled,
so a chip bus that switches against the block costs no path its margin:
release 2.0 reads +14.3 ps at SS and +1.06 ps at FF with grounded wires,
and +13.1 ps at SS with the couplings doubled.


Power and bumps
---------------

The block's M7 grid has one VSS strap on track 7 and one VDD strap on track
38 of every period, each 0.544 um wide and running the full height of the
block. The LEF gives them as the pins ``VSS`` and ``VDD``, 96 straps each,
centred at x = 0.464 + 3.072p and x = 2.448 + 3.072p um. Their positions are
fixed.

The chip's bump map must meet these rules over every instance:

* Each rail's bumps lie on a grid of 49.152 um (16 periods) in both
  directions.
* Each bump is centred on a strap of its own rail. A VDD bump sits at
  x = 2.448 + 3.072n um from the block's west edge, and a VSS bump at
  x = 0.464 + 3.072n um.
* The VSS grid is offset from the VDD grid by half a pitch in y (24.576 um)
  and by 22.592 um in x, so that it lands on VSS straps.

The straps can stand only outside the reserved bundles, so a bump pitch that
is not a whole number of periods drifts off them. At a 50 um pitch each
column lands 0.848 um further along the strap pattern than the last. Of six
columns only the first lands on its strap, and three land over the reserved
bundles, where the block has no metal. A mesh model gave 35.6 mV of drop
with one of six columns missing, against the limit of 21 mV (Bowerbird-BFW
design review, R8).

Sign-off assumed 24 bumps a rail on that grid and fed each strap at nine
points 2 um apart over the 16 um under each bump. The points are given in
block coordinates, so in MX they mirror with the block.

.. list-table:: Bumps assumed by sign-off (um from the south-west corner)
   :header-rows: 1

   * - rail
     - x
     - y
   * - VDD
     - 14.736 + 49.152i, i = 0 to 5
     - 12.288 + 49.152j, j = 0 to 3
   * - VSS
     - 37.328 + 49.152i, i = 0 to 5
     - 36.864 + 49.152j, j = 0 to 3

.. list-table:: Power and drop of one instance, release 1.2's sign-off
   :header-rows: 1

   * - figure
     - value
   * - power at TT on the workload
     - 154.9 mW, of which 115.7 mW in the 18 macros
   * - static IR drop, worst rail
     - 15.4 mV, 2.19% of 0.7 V (limit 3%, 21 mV)

Release 2.2's recorded sign-off run gives 156.0 mW and a static drop of
1.04% on its worst rail, on release 2.0's grid.

Eight instances draw about 1.24 W on the workload. In release 1.2 the drop
peaked in the central channel at x = 183 to 187 um, where the rails under
the W1 to W2 bus crossing were fed from M5 straps 29.4 um apart; release
2.0 moved that strap pair to the crossing's middle. The switching activity
comes from a simulation without cell delays, so glitch power is left out.

The specification gives this block 3% of the supply on each rail
(Bowerbird-BFW block implementation specification, Targets). The drop is
measured from ideal sources at the bump points to the block's cells. In a
hierarchy the levels' drops add, so the chip's own drop, in the package, the
bumps and anything between them and the block's straps, must fit in what is
left of the chip's budget and cannot use the block's 3%. The figure also
assumes that the block's bumps feed it alone, so a bump shared with a
neighbour raises the drop seen here.


Clocks and resets
-----------------

The port budgets count from the block's mean clock arrival at its
registers. The chip balances its ``clk_core`` tree to the insertion delay
below, so that neighbouring instances see the antenna and IQ paths as the
block was signed off.

.. list-table:: Clocks: pins of release 2.2's hand-off LEF, mean register arrival (ps) of release 1.2's sign-off
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 1.41 GHz (709 ps)
     - south edge, M7, x = 147.536 um
     - 310.1
     - 232.2
     - 188.4
   * - ``clk_fh``
     - 390.625 MHz (2.56 ns)
     - south edge, M3, x = 14.481 um
     - 188.0
     - 139.2
     - 111.7
   * - ``clk_reg``
     - 100 MHz (10 ns)
     - south edge, M3, x = 23.553 um
     - 86.1
     - 62.6
     - 49.2

The arrivals are sign-off's, on its own extraction, which the hand-off
SPEF now equals. The Liberty views carry the same trees as clock tree path
arcs, which give the shortest and longest insertion delay rather than the
mean. Every port register lies within 14.3 ps of the mean at every corner
(limit 5% of the period). SS is 0.63 V and 100 C, TT 0.7 V and
25 C, and FF 0.77 V and 0 C.

The three clocks are mutually asynchronous, and the chip need not relate
them. In ``shift`` all three clock pins run at 100 MHz from the tester.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - ports held low while in reset
   * - ``rst_core_n``
     - ``clk_core``
     - ``iq_ready``, ``sec_tready``, ``reg_ack``
   * - ``rst_fh_n``
     - ``clk_fh``
     - ``sec_tready``
   * - ``rst_reg_n``
     - ``clk_reg``
     - ``reg_ack``

The resets are active low and asynchronous, and each may be asserted at any
time and in any order. Each must stay low for at least 200 ns with all
three clocks running. The block synchronizes them with its clocks, because
its scan flops have no asynchronous reset, so a reset given while a clock is
stopped does not take effect. The two sides of each crossing enter and leave
reset together, and the block is ready again within 200 ns of the release.
The fronthaul source must share ``rst_fh_n``, as an AXI4-Stream source
shares ARESETn. What each reset clears is given in the interface
specification, Resets.


Antenna outputs
---------------

``ant_data``, ``ant_first`` and ``ant_valid`` leave from registers at the
east edge with only a buffer before the pin. The neighbour that reads them
sits across a channel, and the specification gives it 355 ps of the 709 ps
cycle. At SS the outputs are therefore valid at most
709 - 21.3 - 355 = 332.7 ps after the block's mean ``clk_core`` arrival.

The neighbour's 355 ps must cover the wire across the channel, its input
buffer and setup, and the offset of its clock from this block's mean
arrival. For example, a 20 um channel at about 80 ps per 100 um takes 16 ps,
and an input buffer and setup take about 80 ps, which leaves about 260 ps
for the clock offset between the two instances. The outputs are signed off
driving 10 fF, which the channel wire and the neighbour's input must not
exceed. For hold the block guarantees only that the outputs do not change
until 8 ps after its mean clock arrival at the fast corner.


Fronthaul source
----------------

The fronthaul source must keep to two rules of the interface specification.
Sections must arrive within the window of Symbol slots, 1 to 7 symbols ahead
of the IQ stream's current symbol, or they are dropped and counted in
``LATE_COUNT``. With the IQ stream back to back, the sections of a symbol
must also keep within the bound of Section rate, which counts every beat
including headers and padding and leaves 100 ns of margin. In real time a
symbol lasts 35.7 us and the bound does not arise. It matters for test
sources and bring-up patterns that send symbols back to back.


Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival
of the port's clock at the block's registers. The minimum delay is 0 for
every port. Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every
output drives 4 fF unless the table says otherwise.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - setup uncertainty
   * - ``sec_tdata``, ``sec_tlast``, ``sec_tvalid`` in, ``sec_tready`` out
     - ``clk_fh``
     - 1,150 ps
     - 1,150 ps
     - 76.8 ps
   * - ``iq_data``, ``iq_first``, ``iq_symbol``, ``iq_valid`` in,
       ``iq_ready`` out
     - ``clk_core``
     - 320 ps
     - 320 ps
     - 21.3 ps
   * - ``ant_data``, ``ant_first``, ``ant_valid`` out, into 10 fF
     - ``clk_core``
     -
     - 355 ps
     - 21.3 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 4,000 ps
     - 4,000 ps
     - 300 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 13, 14 and 15
     - their chain's clock
     - 213, 768 and 3,000 ps
     - 213, 768 and 3,000 ps
     - as the clock

In ``shift`` every port has 3,000 ps of the 10 ns period outside the block,
in and out, against its own clock, with 300 ps of setup
uncertainty. Hold uncertainty is 8 ps on every clock, and the on-chip
variation is 5% each way. The scan ports keep 30% of their chain's period
in ``func`` as well, so that they stay constrained while ``scan_en`` is 0.
The reset pins have no budget. Each is bounded by one period of its own
clock to its reset synchronizer, without clock latency.


Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` high for shift. No chain crosses a clock. In ``shift`` the three
clocks run at 100 MHz, the resets are held inactive, and every clock gate is
open. The scan flops have only an inverted output, so a chain of odd length
returns its pattern inverted.

.. list-table:: Scan chains of release 2.2 (its layout's chain record)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12
     - ``clk_core``
     - 728
     - as sent
   * - 2, 5, 8, 11, 13
     - ``clk_core``
     - 727
     - inverted
   * - 14
     - ``clk_fh``
     - 1,091
     - inverted
   * - 15
     - ``clk_reg``
     - 95
     - inverted

The chains hold 11,373 flops, and the longest takes 1,091 shift cycles,
about 11 us at 100 MHz. The project's scan shift simulation of release
2.2's routed netlist (``make scan_shift`` on its layout) found every length
and inversion as listed. Release 2.1's chains differ (its chain record:
chain 0 732 flops as sent, chain 7 728 as sent, chains 1 to 6 and 8 to 13
727 inverted, 11,370 in all). A chip that joins chains of different clocks, or of
different instances, needs its own lockup latches between them. In
functional mode ``scan_en`` must be 0.


SRAM views
----------

The ``fakeram_256x128`` macro has one timing and power view, at 0.7 V and
25 C. Its figures are used at every corner, with a derate of 10% each way
instead of the 5% of cells and wires, so these results are estimates:

* The timing of every path into or out of a macro (the write path from the
  address, data and enable registers, and the read path from ``rd_out`` to
  the W1 registers), and with it the SRAM clock lead, which the project's
  SRAM clock check measured at 97.6 to 105.4 ps at SS and 44.8 to 51.8 ps
  at FF, inside its window of 70 to 155 ps and 40 to 150 ps.
* The block's power, in which the 18 macros take 115.7 mW from Liberty and
  2.5 mW each on top.
* The IR drop, which follows that power.

No port arc passes through a macro, because every port meets a standard-cell
register, so the port timing in the Liberty views and the port budgets do
not rest on the macro's views.


Hand-off views
--------------

``make handoff`` writes the views from the signed-off layout, with a short
README of their own.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``bfw.gds``
     - the merged, filled GDS that sign-off read, with no shape on M8, M9,
       V7, V8 or V9 and no block shape on a reserved M7 track or on tracks
       15 and 32
   * - LEF
     - ``bfw.lef``
     - outline, the 486 signal pins as placed, and ``VDD`` and ``VSS`` on
       their M7 straps. M1 to M6 are obstructed over the whole block, less
       a notch of one spacing around each pin. On M7 everything is
       obstructed except the straps, the ``clk_core`` pin and the 96 open
       bands of the reserved tracks, which a comment at the top lists. The
       obstructions count as least-width metal (``DESIGNRULEWIDTH``).
   * - Liberty
     - ``bfw_ss.lib``, ``bfw_tt.lib``, ``bfw_ff.lib``
     - timing models of mode ``func`` on the hand-off SPEF, each written
       in a session of its own, with the insertion delays as clock tree
       path arcs
   * - netlist
     - ``bfw.v``, ``bfw_nophys.v``
     - the routed netlist with taps and without fill, and one without fill,
       taps or decaps
   * - SPEF
     - ``bfw_ss.spef``, ``bfw_tt.spef``, ``bfw_ff.spef``
     - one extraction by the open extractor with the kit's rules cut to M1
       to M7, as sign-off extracts, written under three names because the
       kit has a single set of rules
   * - SDC
     - ``bfw_func.sdc``, ``bfw_shift.sdc``
     - stand-alone constraints of the two modes with the port budgets
       counted from the clock pins. The reader sets ``bfw_corner`` to
       ``SS``, ``TT`` or ``FF`` before ``read_sdc``, which picks that
       corner's early and late arrival at the register that the project's
       budgets count from, and the file stops with an error if it is not
       set. Timed on the hand-off SPEF, every port check agrees with the
       project's constraints within 0.01 ps at SS, TT and FF.

In the Liberty views the setup and hold arcs hold the block's own 5%
derates, while the clock-to-output arcs are nominal. The top's
``set_timing_derate`` must therefore apply to the instance. With the derate
taken off the instance, the outputs came out about 24 ps optimistic for
both setup and hold. With it, the models of release 1.2 agree with the flat
block within 4.21 ps on all 958 port checks at SS and 3.76 ps at FF. The early clock-to-output
arcs stand in a second timing group with ``sdf_cond``. OpenSTA takes the
smaller arc for hold and the larger for setup, as meant, but a reader that
treats ``sdf_cond`` as a real condition may pick either. There is no
Liberty view for ``shift``.


Open items
----------

* Sign-off extracts each corner with the kit's rules cut to M1 to M7, and
  the hand-off SPEF and Liberty come from the same extraction. The kit has
  one set of rules, so no corner varies the wires.
* The sign-off DRC deck runs on 120 of the die's 600 windows, and the 12
  or 13 rules that stock blocks break are not judged. On release 2.2's
  layout five draws together covered 293 windows without a judged marker,
  and most of the others lie over macros (``runs/drc-windows-unchecked-2.2.txt``).
  The kit has no LVS deck, so LVS traces metal and vias to the cell pins
  without extracting devices, and the macros are taken as their LEF pins.
* The reserved-track timing does not cover timing windows, bus edges faster
  than the block's, crosstalk glitches, hold with the tracks filled, the
  typical corner or ``shift``.
* The hand-off TT view was read but not compared with the flat block. The
  test top reached three of the 486 signal pins, none of them on M3, and MX
  was not tried.
* Two surviving mutants of the reset handshake show only with resets
  shorter than 200 ns, so a shorter reset is not covered by any test.
