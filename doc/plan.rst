Bowerbird-BFW implementation plan
=================================

Bowerbird-BFW turns O-RAN C-plane sections into per-bundle beamforming
weights, keeps them in double-buffered SRAM banks, and multiplies every
downlink layer sample by the weights of its bundle, summing the layers into
one complex sample per antenna. One instance serves an eight-antenna group.
The block is one flat level, ``bfw``, closed in ASAP7 at 1.41 GHz on a
seven-layer metal stack (M1 to M7), with about 59,000 placed cells at
``N_ANT`` = 8 and 18 ``fakeram_256x128`` macros. The block implementation
specification estimates 80,000 placed cells. Built with every unit at full
size, the design placed about 64,000 in release 1.0 and 58,745 in release
1.2, after repair had been trimmed (see the run records Synthesis and size
and Power and area for release 1.2).

What is seen at the ports and registers is defined in the Bowerbird-BFW
interface specification, and this plan does not repeat it. The targets are
those of the Bowerbird-BFW block implementation specification, Targets.

We build the block flat. At about 60,000 cells it fits in one sign-off level, and a
flat layout lets us place and time the 256-bit weight buses as one piece
instead of budgeting them across a partition boundary.


Units and sizes
---------------

.. list-table:: Units
   :header-rows: 1

   * - unit
     - modules
     - placed in
   * - section ingress
     - ``bfw_ingress``, ``bfw_cdc_fifo``
     - west region, behind the ``sec_*`` pins
   * - weight decompressor
     - ``bfw_decompress``
     - west region
   * - beam table
     - ``bfw_beam_table`` (macros BT0 and BT1)
     - west end of each macro row
   * - expander
     - ``bfw_expander``
     - west region
   * - weight banks
     - ``bfw_weight_banks``, ``bfw_bank_row``
     - macro rows and their pair channels
   * - apply control
     - ``bfw_apply_ctrl``
     - west mouth of the central channel, behind the ``iq_*`` pins
   * - MAC columns
     - ``bfw_mac_column`` (one per antenna)
     - east region, columns 0 to 3 north and 4 to 7 south
   * - register block
     - ``bfw_regs``
     - west region, near the south edge
   * - wrappers
     - ``bfw_sram_256x128``, ``bfw_clock_gate``, ``bfw_sync``,
       ``bfw_reset_sync``
     - beside their users

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - value
   * - antenna columns ``N_ANT`` (the sizing parameter)
     - 8 planned, 4 to 8 accepted
   * - layers per resource element (RE)
     - 1 to 8 (register ``LAYERS``)
   * - bundles per layer and symbol slot
     - 128
   * - beams in the beam table
     - 256
   * - SRAM macros
     - 18 ``fakeram_256x128``, 16.72 x 84.00 um, pins on one long edge on M4
   * - placed cells
     - about 64,000 at ``N_ANT`` = 8, every unit at full size (the
       specification's estimate: 80,000); sign-off's ceiling is 130,000
   * - flip-flops
     - about 15,000 on ``clk_core``, 1,100 on ``clk_fh``, 150 on ``clk_reg``

The weight banks are sixteen macros: two symbol slots, four layer-pair
groups and two antenna halves. Macro (slot ``t``, group ``g``, half ``h``)
holds antennas ``4h`` to ``4h+3`` of layers ``2g`` and ``2g+1``, layer
``l`` at word ``(l mod 2)*128 + bundle``. The macro shape is why we split
the banks this way. Two layers of 128 bundles fill its 256 words, and four
antennas of 32 bits fill its 128-bit word. Every cycle the array reads one
group of the reading slot in both halves at once, which gives the 256-bit
weight vector of one layer. The slot rules are those of the interface
specification, Symbol slots. Writes into the reading slot are suppressed in
the pair channel, so a read always wins.


Pipeline and latency
--------------------

Cycles are counted from the clock edge that accepts layer 0 of an RE, with
no gaps in the IQ stream.

.. list-table:: Pipeline of layer ``l``
   :header-rows: 1

   * - edge
     - stage
     - where
   * - ``l``
     - layer sample and its position registered
     - west edge, port registers
   * - ``l`` + 1
     - bank address registered
     - pair channels
   * - ``l`` + 2
     - SRAM read (the macro's clock edge)
     - macros
   * - ``l`` + 3
     - read data registered after the slot select (W1)
     - pair channel, beside the read pins
   * - ``l`` + 4
     - group mux registered (W2)
     - east end of each row
   * - ``l`` + 5
     - weight and delayed sample registered (W3)
     - west end of each MAC column
   * - ``l`` + 6 to ``l`` + 8
     - complex multiply, three stages
     - MAC column
   * - ``l`` + 9
     - accumulate
     - MAC column
   * - ``LAYERS`` + 9
     - round, saturate and register ``ant_data``
     - east edge, port registers

The last layer, ``LAYERS`` - 1, accumulates at edge ``LAYERS`` + 8, and the
RE leaves at the next edge. Note that the latency is therefore
``9 + LAYERS`` cycles, 17 at eight layers, as the interface specification,
Antenna stream, states. An earlier statement of this plan gave 10 + L, which
its own pipeline does not support (Bowerbird-BFW design review, P1). The
specification allows 21 cycles, so four cycles are spare. They would pay for
more broadcast stages, but the budgets below show that none is needed. The
layer sample follows the weight through a matching delay line along the
central channel and reaches its W3 register at edge ``l`` + 5.


Floorplan
---------

Die size
~~~~~~~~

The outline is a 3:2 rectangle at 60% utilization, counting standard cells,
taps and macros over the core (Bowerbird-BFW block implementation
specification, Targets). The core is the die, because the macro rows are
flush with the north and south edges and the pins sit on the die edge. The
only input that is not fixed by the kit is the standard-cell area ``C``,
taps included. The first synthesis replaces the estimate below, and the
outline is then fixed at RTL freeze.

.. list-table:: Die derivation
   :header-rows: 1

   * - quantity
     - rule
     - at ``C`` = 9,500 um2
   * - macro area ``M``
     - 18 x 16.72 x 84.00
     - 25,280.64 um2
   * - standard-cell area ``C``
     - input
     - 9,500 um2
   * - core area
     - (``M`` + ``C``) / 0.60
     - 57,967.7 um2
   * - unsnapped width
     - sqrt(1.5 x core area)
     - 294.88 um
   * - die width ``W``
     - next multiple of 1.728 um
     - 295.488 um (171 x 1.728)
   * - die height ``H``
     - multiple of 2.16 um nearest ``W`` / 1.5, raised while utilization
       is above 60%
     - 196.56 um (91 x 2.16)
   * - utilization
     - (``M`` + ``C``) / (``W`` x ``H``) = 34,780.64 / 58,081.1
     - 59.88%
   * - aspect
     - ``W`` / ``H``
     - 1.503

The two grid steps line the edges up with the kit. A width of 1.728 um is 32
placement sites of 0.054 um and a whole number of M1 and M3 (0.036 um), M4
and M5 (0.048 um) and M6 and M7 (0.064 um) pitches. A height of 2.16 um is
eight rows of 0.27 um and a whole number of M2, M3 and M4 pitches. Tracks and
rows then start in the same place at every edge, which lets us put the
macros' M4 pins on track (Bowerbird-BFW design review, R9).

Each extra 1,000 um2 of cells adds 1,667 um2 of core, which is about 4.2 um
of width and 2.8 um of height. The macro field has a fixed width, so all of
it goes to the central channel and to the west and east regions. Note that
the estimate looks low. The 15,000 scan flops alone (``SDFHx1``,
0.3645 um2) take 5,468 um2, which leaves 0.062 um2 for each of the other
65,000 cells. At ``C`` = 12,000 um2 the same rules give 305.856 x 205.2 um.

Regions and channels
~~~~~~~~~~~~~~~~~~~~

Each macro row holds the beam-table macro and eight bank macros of one
antenna half, north for half 0 and south for half 1. In a row the two slots
of a group face each other across a pair channel, and neighbouring pairs
stand back to back. The macro field is therefore
9 x 16.72 + 4 x 12.0 = 198.48 um wide, and the remaining
295.488 - 198.48 = 97.008 um go to the west and east regions.

The east region holds the eight MAC columns, which we estimate at 40% of
the cells. The west region holds the ingress FIFO, decompressor, expander,
apply control and registers, about 30%. The channels take about 20% and the
clock tree and repair the rest. The floorplan gives the west region 32.4 um
and the east 64.28 um, so the west runs near 45% cell density and the east
near 30% (2,850 / (32.4 x 196.56) and 3,800 / (64.28 x 196.56)). The east
keeps the room because its columns carry the widest buses and the output
registers stand along its edge.

.. list-table:: Regions at ``C`` = 9,500 um2 (um, origin at the south-west corner)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - west region
     - 0 to 32.4
     - 0 to 196.56
     - ingress, decompressor, expander, apply control, register block
   * - north macro row
     - 32.4 to 231.208
     - 112.56 to 196.56
     - BT0 and the eight half-0 bank macros
   * - central channel
     - 32.4 to 231.208
     - 84.024 to 112.56
     - layer-sample delay line, write bus, bank addresses, clock root and
       trunks
   * - south macro row
     - 32.4 to 231.208
     - 0.024 to 84.024
     - BT1 and the eight half-1 bank macros
   * - pair channels g0 to g3
     - 65.914 to 77.922, 111.436 to 123.444, 156.958 to 168.966, 202.48 to 214.488
     - each row
     - slot select, W1, address and write registers, hold buffers
   * - east region
     - 231.208 to 295.488
     - 0 to 196.56
     - W2 at the row ends, MAC columns in bands of 24.57 um

.. list-table:: Macro placement (x origin in um, orientation north and south)
   :header-rows: 1

   * - macro
     - x
     - north
     - south
     - pins face
   * - BT0, BT1
     - 32.40
     - R0
     - MX
     - west region
   * - g0 slot 0
     - 49.194
     - MY
     - R180
     - pair channel g0
   * - g0 slot 1
     - 77.922
     - R0
     - MX
     - pair channel g0
   * - g1 slot 0
     - 94.716
     - MY
     - R180
     - pair channel g1
   * - g1 slot 1
     - 123.444
     - R0
     - MX
     - pair channel g1
   * - g2 slot 0
     - 140.238
     - MY
     - R180
     - pair channel g2
   * - g2 slot 1
     - 168.966
     - R0
     - MX
     - pair channel g2
   * - g3 slot 0
     - 185.76
     - MY
     - R180
     - pair channel g3
   * - g3 slot 1
     - 214.488
     - R0
     - MX
     - pair channel g3

The macro's pins lie on its left edge in R0. Its read-data pins fill the
36.6 um at one end, its write-data pins the middle, and its address, enables
and clock the last 5 um. Both rows are oriented so that the read pins face the
central channel and the address and clock pins the die edge. M4 tracks lie
at y = 0.012 + 0.048k, and the pins are on track when an R0 or MY origin is
a multiple of 0.048 um and an MX or R180 origin is 0.024 um more. The north
row therefore sits at y = 196.56 - 84.00 = 112.56 um (2,345 x 0.048), and
the south row at y = 0.024 um, flush with the edge but for 24 nm.

The pair channel width is set by its vertical wires, not by its cells. About
150 signals run along each channel: 128 bits of write data from the central
channel up to the write registers, the address, the enables and the clock
branch. On M5 alone at 0.048 um that is 7.2 um. Two M5 straps and the via
stacks that lift the W1 outputs to M6 bring it to about 12 um, where M5 is
about 60% used. The cells need far less. The W1 row (128 scan flops and 128
``AO22x1`` slot selects, 64 um2) along the 36.6 um of read pins takes 3.5 um
at 50% density, and the 128 write registers take 2.6 um along the write
pins.

The central channel is 112.56 - 84.024 = 28.536 um high, which is 594 M4
and 445 M6 tracks. It carries the write bus (128 bits of data and about 16
of address and control for each half), the delay line (32 bits and about 10
of position and valid) and the bank addresses, about 340 wires in all. It
cannot also carry the W1 outputs. Between the g2 and g3 mouths those would
be 6 x 128 = 768 more wires, over the channel's 1,000 or so horizontal
tracks less the straps. The W1 outputs therefore run east on M6 over their
own row, since the macros obstruct only M1 to M4. The 84 um of a row give
1,312 M6 tracks for at most 4 x 128 = 512 wires (39%). This is why W2 stands
at the east end of each row, on the west edge of the east region between the
row's read-pin band and the central channel.

The beam-table macros stand at the west end of the rows with their pins to
the west region, where the expander reads them and the register block writes
them.

Pins and keep-outs
~~~~~~~~~~~~~~~~~~

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - position
   * - west
     - ``iq_*``
     - 39
     - M4
     - mouth of the central channel, y = 84 to 112.6
   * - west
     - ``sec_*``
     - 67
     - M4
     - above ``iq_*``
   * - east
     - ``ant_data``, ``ant_first``, ``ant_valid``
     - 258
     - M4
     - antenna ``a`` in the ``a``-th band of 24.57 um from the north,
       ``ant_first`` and ``ant_valid`` at the middle
   * - south, x < 32.4
     - ``reg_*``, ``clk_fh``, ``clk_reg``, the three resets, ``scan_en``,
       the scan ports of all 16 chains (x = 2.0 to 22.8 um)
     - 121
     - M3
     - west of the south row
   * - south, middle
     - ``clk_core``
     - 1
     - M7
     - x = 147.536 um, track 1 of period 48

The pair channels and the central channel get a partial placement blockage
of 50%, so that the placer does not fill them with logic from the regions
and leave no room for the buses at their mouths. The back-to-back macro
faces stand 0.072 um apart, the spacing their M1 to M4 obstructions need.
On M7 the flow places a routing blockage on tracks 15 to 32 of
every period before any M7 shape exists (see the M7 track plan).


Timing budgets
--------------

Figures
~~~~~~~

The budgets are worked at the slow corner (SS, 0.63 V, 100 C) with LVT
cells. The typical figures below are read from the kit's Liberty at a clock
slew of 40 ps and an input slew of 30 to 40 ps.

.. list-table:: Cell and macro figures at SS
   :header-rows: 1

   * - arc
     - figure
   * - ``SDFHx1`` clock to QN, 4 fF
     - 84 ps (36 ps at FF)
   * - ``SDFHx1`` setup of D
     - 33 ps
   * - ``BUFx4``, 8 fF
     - 45 ps
   * - ``NAND2x1``, 4 fF
     - 37 ps
   * - ``AO22x1``, 4 fF
     - 44 to 52 ps
   * - ``fakeram_256x128`` clock to ``rd_out``
     - 218 ps
   * - ``fakeram_256x128`` setup and hold of every input
     - 50 ps
   * - ``fakeram_256x128`` minimum period
     - 157 ps

The macro's Liberty has a single view (0.7 V, 25 C), so its figures are
estimates at any corner, and sign-off derates the macro by 10% instead of
the 5% that applies to cells and wires. Setup uncertainty is 21.3 ps (3% of
709 ps) and hold uncertainty 8 ps.

For wires we use an estimate for buffered M5 and M6 routes. The platform's
layer values average 15.6 ohm/um and 0.174 fF/um over M5 and M6, so 100 um
is 1.56 kohm and 17.4 fF. A ``BUFx8`` driving that segment takes about 46 ps
at SS, and the wire itself adds 0.5 x 1.56 kohm x 17.4 fF + 1.56 kohm x
0.8 fF = 15 ps, about 61 ps per 100 um. With ``BUFx4`` repeaters it is about
79 ps. We budget 80 ps per 100 um. The first routed run replaces this
estimate with extracted figures.

SRAM read path
~~~~~~~~~~~~~~

Each read lands in W1, in the pair channel within a few micrometres of the
read pins, so the 709 ps read path never crosses the macro field. The
longest pin-to-W1 wire is the one that crosses the 12 um channel from the
facing macro.

.. list-table:: SRAM read to W1 at SS
   :header-rows: 1

   * - item
     - ps
   * - macro clock to ``rd_out``, 218 x 1.10
     - 239.8
   * - wire to W1, under 15 um and 3 fF, x 1.05
     - 2.1
   * - slot select (``AO22x1``), 50 x 1.05
     - 52.5
   * - W1 setup
     - 33.0
   * - setup uncertainty
     - 21.3
   * - derate on the unshared clock branches, about 5% of 200 ps
     - 10.0
   * - total
     - 358.7
   * - slack against 709 ps
     - 350.3

The SRAM clock arrives early (see Clocks), which adds its lead to this
slack. The slack would absorb a clock-to-output of up to about
218 + 350 / 1.1 = 536 ps, which matters because the 218 ps is a typical
figure.

Weight broadcast
~~~~~~~~~~~~~~~~

The distances come from the floorplan. The farthest W1 is group g0 of the
north row, at x = 82.64 um, with read pins from y = 112.6 to 149.2 um. W2 of
the north half stands at x = 242 um in the same band. So the longest W1 to
W2 route is 159 um east plus up to 37 um in y, and we budget 200 um. From W2
the longest route is to the W3 registers of column 0, which lie at the west
end of the band y = 172 to 196.6 um, about 85 um away, and we budget 100 um.
The south half is the mirror image.

.. list-table:: Broadcast and address paths at SS (ps)
   :header-rows: 1

   * - item
     - W1 to W2
     - W2 to W3
     - apply control to bank address
   * - clock to output
     - 84
     - 84
     - 84
   * - wire at 80 ps per 100 um
     - 160 (200 um)
     - 80 (100 um)
     - 232 (290 um)
   * - logic
     - 90 (4:1 group mux, two levels)
     - 0
     - 50 (read or write address select)
   * - data path x 1.05
     - 350.7
     - 172.2
     - 384.3
   * - setup
     - 33
     - 33
     - 33
   * - setup uncertainty
     - 21.3
     - 21.3
     - 21.3
   * - derate on the unshared clock branches
     - 15
     - 15
     - 15
   * - total
     - 420.0
     - 241.5
     - 453.6
   * - slack against 709
     - 289.0
     - 467.5
     - 255.4

The address path runs from the apply control at the west mouth of the
central channel (x = 30, y = 98 um) to the address registers of group g3 at
the north edge (x = 219, y = 191 um), which is 189 + 93 = 282 um. Every
broadcast hop fits in one cycle with more than 250 ps to spare, which leaves
room for the detours that the M7 reservation and the straps force. The
address register then drives the macro input a few micrometres away. With
the macro's setup of 55 ps after derate and a 100 ps lead of the SRAM clock,
that path uses about 280 ps.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. What is
left inside the block is the period less the external delay and the setup
uncertainty. For ``iq_*`` and ``ant_*`` we also take off the 35 ps that a
port register may lie from the mean and 15 ps for the 5% derate on about
300 ps of insertion delay.

.. list-table:: Port paths
   :header-rows: 1

   * - ports
     - clock period
     - external delay
     - left inside
     - inside path at SS
     - estimate
   * - ``iq_*`` in
     - 709 ps
     - 320 ps
     - 709 - 320 - 21.3 - 35 - 15 = 317.7 ps
     - port buffer, wire under 10 um, setup
     - 82 ps
   * - ``iq_ready`` out
     - 709 ps
     - 320 ps
     - 317.7 ps
     - clock to output, output buffer
     - 136 ps
   * - ``ant_*`` out
     - 709 ps
     - 355 ps
     - 709 - 355 - 21.3 - 35 - 15 = 282.7 ps
     - clock to output, output buffer into 10 fF
     - 143 ps
   * - ``sec_*`` in and out
     - 2.56 ns
     - 1.15 ns
     - 2.56 - 1.15 - 0.077 = 1.333 ns
     - buffer, wire, setup
     - under 0.2 ns
   * - ``reg_*`` in and out
     - 10 ns
     - 4 ns
     - 10 - 4 - 0.3 = 5.7 ns
     - buffer, wire, setup
     - under 0.2 ns
   * - every port in ``shift``
     - 10 ns
     - 3 ns
     - 6.7 ns
     - scan chain ends
     - under 0.2 ns

The ``iq_*`` inputs and ``iq_ready`` are registered, and ``ant_*`` leave
from the round-and-saturate registers, with an inverter behind the
register's inverted output and a buffer between it and the pin. These registers stand within 10 um of their pins. The
``sec_*`` and ``reg_*`` budgets are wide, but their registers also stand at
the edge, so that the paths do not depend on placement.


Metal stack and power grid
--------------------------

A script builds the seven-layer setup from the installed kit at build time.
It drops M8, M9, V7, V8, V9 and Pad from the technology LEF and sets the
tracks, RC and layer map to match. The kit's extraction rules and decks are
used as installed. Signals and power share M1 to M7. The grid is M1 and M2
rails, vertical M5 straps, horizontal M6 straps and vertical M7 straps, with
a macro grid that joins each macro's M4 supply stripes from M5. M5 and M6
start from the platform's stock pitches (0.12 um every 5.4 um on M5 and
0.288 um every 5.4 um on M6).

M7 track plan
~~~~~~~~~~~~~

M7 is vertical at 64 nm pitch, with tracks at x = 0.016 + 0.064k from the
west edge. The chip reserves one third of them for its north-south buses in
bundles of 16, so the pattern repeats every 48 tracks, a period of
48 x 0.064 = 3.072 um. Tracks 16 to 31 of each period belong to the chip.
Tracks 15 and 32 carry no block shape, so that no block signal runs one
pitch from a chip bus whose coupling the block's sign-off never sees
(Bowerbird-BFW design review, S2). The nearest block signal is then two
pitches from a reserved track. Block signals get 30 of the 48 tracks, less
the power straps.

.. list-table:: One M7 period, with the 0.544 um straps of the grid
   :header-rows: 1

   * - tracks
     - use
     - count
   * - 0 and 1
     - block signals
     - 2
   * - 2 to 12
     - VSS strap on track 7, with its wide-metal spacing
     - 11
   * - 13 and 14
     - block signals
     - 2
   * - 15
     - empty
     - 1
   * - 16 to 31
     - reserved for the chip's buses
     - 16
   * - 32
     - empty
     - 1
   * - 33 to 43
     - VDD strap on track 38, with its wide-metal spacing
     - 11
   * - 44 to 47
     - block signals
     - 4

A strap wider than 0.033 um needs 0.072 um to its neighbours. A 0.544 um
strap therefore takes its own track and five on each side, and the two
straps of a period leave 8 of its 48 tracks to block signals. The strap width
comes from the IR-drop analysis (Power grid): a first grid with 0.288 um
straps on M7 and 0.12 um on M5 dropped far more than 3%. The straps keep
0.072 um from the chip's tracks 16 and 31. Their positions are fixed, because
the bump map depends on them.

The die is 295.488 / 0.064 = 4,617 tracks wide, which is 96 whole periods and
9 tracks. Over the die that is 1,536 reserved tracks (33.3%), 192 empty,
2,112 under straps and their spacing (45.8%) and the rest for block signals.
Block signals cross the macro field on M5 and M6, and M7 carries little
signal wiring. The track-use report (``make track_use``) measures the shares
of M5 to M7 on the routed block.

Bumps
~~~~~

Chip power reaches the block through bumps on its M7 straps. We assume a bump
for each rail on a grid of 49.152 um, which is 16 periods, in both
directions, with each bump centred on a strap of its own rail. The VSS grid
is offset from the VDD grid by half a pitch in y (24.576 um) and by 22.592 um
in x (eight periods less the 1.984 um between a VDD strap and the next VSS
strap), so that each VSS bump also lands on a VSS strap. The integration
notes give this as a requirement on the chip's bump map.

.. list-table:: Bump points given to sign-off (um)
   :header-rows: 1

   * - rail
     - x
     - y
   * - VDD
     - 14.736 + 49.152i, i = 0 to 5 (track 38 of periods 4, 20 and so on)
     - 12.288 + 49.152j, j = 0 to 3
   * - VSS
     - 37.328 + 49.152i, i = 0 to 5 (track 7 of periods 12, 28 and so on)
     - 36.864 + 49.152j, j = 0 to 3

A bump lands on its strap over the height of its pad, so sign-off feeds each
strap at nine points 2 um apart over 16 um centred on the bump
(``scripts/bump_sources.py`` writes them into ``signoff/bumps.toml`` from the
layout's straps). A single point per bump would overstate the drop, since
no real bump touches its strap at one point.

A pitch that is not a whole number of periods fails. At 50 um a bump column
drifts 0.848 um a column against the strap pattern, so within four columns
a bump that started on its strap stands over the reserved band from 0.952 to
2.088 um into a period, where no block metal is allowed. The
review's mesh model gave 35.6 mV of drop with one of six columns missing,
against 21 mV (Bowerbird-BFW design review, R8).

The drop limit is 3% of the supply on each rail, with 2.5 mW for each macro
(Bowerbird-BFW block implementation specification, Targets). Strap widths
are set by sign-off's ir check with the bump points above as the sources.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - period
     - domain
     - pin
   * - ``clk_core``
     - 1.41 GHz
     - 709 ps
     - everything but the two below, about 15,000 flops and 18 macros
     - south edge, middle, on M7
   * - ``clk_fh``
     - 390.625 MHz
     - 2.56 ns
     - section stream and the write side of the ingress FIFO
     - south edge, west
   * - ``clk_reg``
     - 100 MHz
     - 10 ns
     - register port and its side of the register bridge
     - south edge, west

The three clocks are mutually asynchronous. They meet only in the ingress
FIFO (Gray pointers through ``bfw_sync``) and in the register bridge
(toggles through ``bfw_sync`` with held and qualified fields).

``clk_core``
~~~~~~~~~~~~

The ``clk_core`` pin sits on M7 at the middle of the south edge, on
x = 147.536 um (track 1 of period 48, the block signal track nearest the
centre). It crosses the south row over macro g1 slot 1 on M7 to the root
buffer at the die centre (147.7, 98.3 um) in the central channel. There is
no room for a buffer at the pin itself, under the macro, so the root is the
pin's buffer.

From the root one trunk runs to each quadrant, along the central channel on M6
to x = 74 um and x = 222 um and then north and south. The tree builder builds
the leaves below the trunk ends. We root the tree at the centre because the
port registers of ``iq_*`` on the west edge and of ``ant_*`` on the east edge
are then both about 148 um from the root, and one balanced tree reaches both.
With the root south of the east region, the west registers were about 370 um
from it (Bowerbird-BFW design review, R7). The insertion delay is estimated at
300 ps at SS. Port budgets count from the mean arrival, so it costs only its
share of the derate, but every port register must lie within 35 ps (5% of the
period) of the mean arrival at every corner. The flow aims for 30 ps to keep
margin.

The 18 macro clock pins sit at the outer end of each pair channel and at the
west end of each row. They are clocked ahead of the registers, so that the
macro inputs need no hold buffers and the read path gains the lead. The tree
builder would otherwise put the macros on a tree of their own, so the flow
detaches their clock pins before the tree is built and gives them a branch
of their own: a buffer beside the tree's root, fed from the clock port, one
buffer for each macro row, whose net runs along the row's clock pins on the
trunk rule, and a buffer beside each pin. The branch reaches every macro
within a few picoseconds of the others, and delay buffers in front of a
macro's own buffer set its lead where the branch is early. The flow asks
for a lead of 140 ps at SS. The branch gives about 110 ps when the tree is
built, so no delay buffer goes in, and routing takes about 10 ps of it.
The routed leads were 98 to 105 ps at SS and 45 to 52 ps at FF in release
1.0, and are 99.4 to 125.4 ps at SS and 49.7 to 73.1 ps at FF in release
1.2, inside the window below.

Clock wires above the leaves are kept to M5 and M6. The root net, the four
quadrant trunks, every ``clk_core`` net that drives only clock buffers and
the SRAM branch's root and row nets take a wide non-default rule on M5 and
M6. The planned double width is not a legal width there: the kit allows
0.024, 0.12, 0.216 um and so on for M5, and 0.032, 0.16, 0.288 um for M6,
and the router writes a doubled rule at the least width. The rule is
therefore 0.12 um on M5 and 0.16 um on M6, the next legal widths, at the
wide-metal spacing of 0.072 um. It cuts the trunks' resistance by five, and
the spacing keeps coupling off the long runs. The slew at every register clock pin must stay under
60 ps at the typical corner.

SRAM clock window
~~~~~~~~~~~~~~~~~

The lead ``L`` of a macro is the mean register arrival less the arrival at
its clock pin. Each bound below comes from one path of the macro, with the
figures of the routed layout (SS for setup, FF for hold). The address,
data and enable registers launch the write path, and W1 captures the read
path. Both are clocked behind clock gates and can be up to 30 ps off the mean
arrival, so each bound gives away ``d`` = 30 ps.

.. list-table:: Bounds on the SRAM clock lead (ps)
   :header-rows: 1

   * - path
     - check
     - bound
     - figures
   * - write (register to macro input)
     - hold at FF
     - ``L`` >= 27
     - macro hold 50, uncertainty 8, clock to QN 42.7, address select 17.4,
       wire 1.1, ``d``
   * - read (``rd_out`` to W1)
     - hold at FF
     - ``L`` <= 164
     - ``rd_out`` 196.2 (218 x 0.9), slot select 13.9, W1 hold 8.4,
       uncertainty 8, ``d``
   * - read (``rd_out`` to W1)
     - hold at SS
     - ``L`` <= 169
     - ``rd_out`` 196.2, the same at every corner since the macro's views
       are typical only, slot select 26.3, W1 hold 15.2, uncertainty 8, ``d``
   * - write (register to macro input)
     - setup at SS
     - ``L`` <= 243
     - period 709, uncertainty 21.3, macro setup 50, clock to QN and the
       longest address path 365, ``d``
   * - read (``rd_out`` to W1)
     - setup at SS
     - none
     - ``rd_out`` 239.8, slot select 39.7, W1 setup 32.6, uncertainty 21.3,
       ``d``, less the period, gives -345.6

Write hold binds below at FF. Read hold binds above at both corners, and at
SS most of all, because the macro's clock-to-output does not grow with the
corner while the lead does. We keep 13 ps of each bound for the difference
between the tree's estimate and the routed result, so every macro must lead
by 40 to 150 ps at FF and by 70 to 155 ps at SS. The FF lead is about 0.6
times the SS lead, so the lower FF bound sets the lower SS bound. ``make sram_clocks`` reports each macro's lead at
both corners on the routed layout and fails outside the window.

``clk_fh`` and ``clk_reg``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_fh`` enters on the south edge west of the south row and runs north
through the west region to a small tree over the ingress, behind the
``sec_*`` pins. It clocks about 1,100 flops, most of them the sixteen 65-bit
FIFO words. ``clk_reg`` enters beside it and drives a tree of about 150
flops beside the ``reg_*`` pins near the south edge. Both trees are short,
and their port registers lie well within 5% of their periods (128 ps and
500 ps) of the mean arrival.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICG`` cells behind ``bfw_clock_gate``, with the test
enable on ``scan_en``. They gate each MAC column by its valid, each pair's W1
by its group select, each FIFO word by its write, and the configuration
registers by their writes. A gated register that has a reset value takes the
reset into its gate's enable, or it would never see the reset
(Bowerbird-BFW design review, R3). The leaves behind each gate get their own
branch of the tree, so that gated and free registers stay balanced.

Synthesis adds gates of its own for register enables that 16 bits or more
share, in place of their feedback multiplexers: 132 ``ICGx1`` cells, most of
them behind a gate of the RTL with a narrower enable. It ties their test
enable low, and the scan swap after the floorplan moves each one to
``scan_en``, so that shift clocks every register. Equivalence and sign-off's
RTL check take these gates as enables.

Tree behind the gates
~~~~~~~~~~~~~~~~~~~~~

Of the 10,092 ``clk_core`` registers, 9,486 sit behind one of 207 clock
gates, so the gates decide the shape of the tree below the trunks. 139
gates hold 4 to 16 registers, which span 12 um or less at half of them
and 51 um or less at nine in ten. 33 hold 32 to 79, and 35 hold 128 to 224 (the MAC columns'
multiplier stages, the pairs' write and weight registers), spread over 50
to 80 um. Half the gates stand within 2 to 5 um of the middle of their
registers. The farthest, 13 to 34 um off, are the apply unit's line and
position gates and column 0's W3 gate, whose registers span up to 225 um
of the central channel.

The tree builder puts one buffer behind each gate, because an ``ICGx1``
cannot drive a cluster, and then balances the gated branches against each
other and against the free registers. We choose three things and leave the
rest to it.

- Behind a gate, ``BUFx12f``. For the 139 small gates this buffer is the
  leaf driver of 4 to 16 registers. For the large gates it drives two to
  eight leaf drivers up to 40 um apart, which a ``BUFx6f`` reaches only
  with an extra level. It was the tree's root buffer (``BUFx16f``), whose
  2.3 fF input also slowed the gate.
- Leaf drivers sized by load. After the tree is built, each buffer that
  drives only register clock pins goes down to the least of ``BUFx4``,
  ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` that keeps the slew at its registers
  within 42 ps at SS and their arrival within 3 ps of the tree builder's.
  A ``BUFx4`` drives 16 registers (about 10 fF with their wire) at 38 ps,
  a ``BUFx6f`` 25 at about 34 ps (both at SS). The 3 ps keep the skew where the tree
  builder left it.
- The levels above the gates stay the tree builder's, from the four trunks.

.. list-table:: ``clk_core`` tree by role, routed layouts (``scripts/clock_levels.tcl``)
   :header-rows: 1

   * - role
     - release 1.1 cells
     - release 1.1 um2
     - release 1.2 cells
     - release 1.2 um2
   * - root and quadrant trunks
     - 6
     - 1.92
     - 6
     - 1.87
   * - SRAM branch
     - 21
     - 4.11
     - 21
     - 4.11
   * - distribution above the gates
     - 116
     - 20.67
     - 141
     - 23.62
   * - clock gates
     - 207
     - 54.33
     - 207
     - 54.33
   * - buffers behind gates, driving leaf drivers
     - 61
     - 19.51
     - 61
     - 16.01
   * - buffers behind gates, driving registers
     - 146
     - 46.19
     - 146
     - 17.77
   * - leaf drivers
     - 391
     - 62.36
     - 332
     - 52.02
   * - total
     - 948
     - 209.09
     - 914
     - 169.73

The mean arrival at SS came out 2 ps earlier when the tree was built
(309.3 to 307.1 ps), since the smaller buffer behind each gate loads the
gate less. The figures of the routed release are in the run record Power
and area for release 1.2.


Resets
------

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_fh_n``,
``rst_reg_n``). The pin is asynchronous. It passes a two-stage
``bfw_reset_sync`` in its own domain and is then used as a synchronous
reset, because ASAP7's scan flop has no asynchronous reset.

The two sides of each crossing enter and leave reset together. When a
domain's reset is asserted, its side tells the far side through a
synchronizer, waits for the far side's acknowledgement that it has stopped
accepting, and only then enters reset. Each side leaves crossing reset only
when both resets are released. What each reset clears and which ports it
holds are given in the interface specification, Resets.

The minimum reset length of 200 ns covers the longest of these round trips
with margin. A two-stage synchronizer takes up to three cycles of the
receiving clock, and each side needs one more cycle to act.

.. list-table:: Reset round trips
   :header-rows: 1

   * - reset
     - own synchronizer
     - request to far side and its answer
     - acknowledgement back and entry
     - total
   * - ``rst_reg_n``
     - 3 x 10 = 30 ns
     - 3 x 0.709 + 0.709 = 2.8 ns
     - 3 x 10 + 10 = 40 ns
     - 73 ns
   * - ``rst_core_n``
     - 3 x 0.709 = 2.1 ns
     - 3 x 10 + 10 = 40 ns (register side)
     - 3 x 0.709 + 0.709 = 2.8 ns
     - 45 ns
   * - ``rst_fh_n``
     - 3 x 2.56 = 7.7 ns
     - 3 x 0.709 + 0.709 = 2.8 ns
     - 3 x 2.56 + 2.56 = 10.2 ns
     - 21 ns

200 ns is 2.7 times the worst case, which leaves room for the synchronous
reset to settle the pipelines once each side is in reset. Release takes the
same path, so the block is ready again within 200 ns of the pin's release.


Scan
----

Every flop is a scan flop (``SDFH*``, whose output is inverted, so the chains
invert). There are 16 chains, each on one clock.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops per chain (estimate)
     - scan ports
   * - 0 to 6
     - ``clk_core``
     - about 1,070
     - south edge, west
   * - 7 to 13
     - ``clk_core``
     - about 1,070
     - south edge, west
   * - 14
     - ``clk_fh``
     - about 1,100
     - south edge, west
   * - 15
     - ``clk_reg``
     - about 150
     - south edge, west

The 14 ``clk_core`` chains are balanced within 10%. Chains are stitched by
location after the first global placement, the west half into chains 0 to 6
and the east half into 7 to 13. Every scan port sits at the south edge of
the west region, beside the ``scan_en`` and reset pins, so chains 7 to 13
start and end with a run across the die. No chain ends on the first stage of a synchronizer. At 100 MHz the
longest chain shifts in about 11 us.


Cells and modes
---------------

Cells use LVT freely, RVT where timing allows, and SLVT on at most 25% of
the cells. Flops and clock buffers are LVT.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk_core`` 709 ps, ``clk_fh`` 2.56 ns, ``clk_reg`` 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - all three clock pins at 10 ns
     - ``scan_en`` = 1, the three resets inactive


Where results are measured
--------------------------

This plan holds no measured figure. Each is measured as follows and recorded
in the run table and the README.

.. list-table::
   :header-rows: 1

   * - result
     - measured by
   * - cell area, utilization, outline
     - sign-off's placement figures and the floorplan check in CI
   * - macro orientation, origins, pin sides and layers, keep-outs, M7
       blockage, routing layers, scan chains
     - the floorplan check in CI
   * - setup and hold slack in both modes and at both corners
     - sign-off's slack check
   * - port-register offset from the mean arrival, clock-pin slew, insertion
     - sign-off's clocks check
   * - drop on each rail
     - sign-off's ir check with the bump points above
   * - power, strap and signal shares of M5 to M7
     - the track-use report
   * - no shape on M8, M9 or their vias, none on a reserved track
     - the stack and reserved-track check on the routed GDS
   * - latency and throughput
     - the workload run's ``FIGURE`` lines and sign-off's goals check
   * - SLVT share
     - the project's SLVT-share script on the final netlist
   * - scan shift through every chain
     - the scan shift simulation
   * - control outputs after reset
     - the four-state run


RTL freeze
----------

The RTL is frozen as of commit 4e3d222. The first full placement put 9,927
um2 of standard cells (without taps) beside the 25,281 um2 of macros at 60.6%
utilization, so the outline derived above stands and is now fixed: a die and
core of 295.488 x 196.56 um, 58,081.12 um2, at the 3:2 aspect. Later RTL
changes need a reason from a report, a review or a failing test.


Antenna mute (release 1.3)
--------------------------

Release 1.3 adds the ``ANT_MUTE`` register of the interface specification
(Registers, Antenna stream) and moves ``ID`` to 0xBF70_0200 + ``N_ANT``. The
change is made as an ECO on the routed database of release 1.2, which make
rebuilds unchanged from the frozen sources. The RTL change, the reference
model and the bench cases stand as patches in ``eco/ant_mute/``, which make
applies to a copy in ``build/ant_mute/src/``. The layout change is a script on
the routed database that adds and connects cells found by query, so the
design is not synthesized or placed again.

RTL change
~~~~~~~~~~

Each RE must use the mute value of its own symbol, and a symbol can be as
short as one RE or be cut short by the next ``iq_first`` while earlier REs are
still in the pipeline. A single "current" and "next" value at the output
would take the wrong one in that case, so the value travels with every
transfer, exactly as ``OUT_SHIFT`` does.

.. list-table:: Added registers
   :header-rows: 1

   * - register
     - bits
     - clock
     - loaded
   * - ``u_regs.config_ant_mute``
     - 8
     - new gate ``u_ant_mute_gate``, enabled by its write or the core reset
     - write of 0x0005, cleared by ``rst_core_n``
   * - ``u_apply.ant_mute``
     - 8
     - the gated clock of ``u_apply.out_shift``
     - at each accepted ``iq_first``
   * - ``u_apply.delay_line[1..4].mute``
     - 32
     - ``u_line_gate``
     - with each transfer, beside ``out_shift``
   * - ``g_column[a].u_column.{w3,m1,m2,m3,acc}_mute``
     - 40
     - the column's stage gates
     - with each layer, beside ``*_shift``

The output stage loads 0 into ``ant_sample`` when ``acc_mute`` is set. The
register block decodes 0x0005 for the write and the read, and the read path
returns ``config_ant_mute`` in bits ``N_ANT``-1:0. ``ID`` changes in bits 8
and 9. The RTL sizes every mute field by ``N_ANT``; the layout is built at
``N_ANT`` = 8.

Where the change goes
~~~~~~~~~~~~~~~~~~~~~

Each new cell starts at the centroid of the pins that it connects, and is
legalized with every start cell locked, so it takes the nearest free sites
and no start cell moves. Release 1.2 fills 32% of the core's free area, and
the densest rows, beside the output registers at the east edge, still have
free sites within a few microns.

.. list-table:: Placement of the new cells
   :header-rows: 1

   * - cells
     - beside
   * - ``config_ant_mute``, its gate and decode, read-path gates
     - ``u_regs.config_out_shift`` and ``u_regs.response_data`` (x 14 to 28 um)
   * - ``u_apply.ant_mute``
     - ``u_apply.out_shift``
   * - ``delay_line[k].mute``
     - ``delay_line[k].out_shift`` of the same stage
   * - column mute registers
     - the column's shift registers of the same stage
   * - output-stage gates
     - the column's ``ant_sample`` registers (x 288 to 292 um)

Clocks, scan and reset
~~~~~~~~~~~~~~~~~~~~~~

Every new flip-flop takes its clock from the leaf net that already clocks
its neighbour of the same stage (the ``*_shift`` or ``out_shift`` bit), so no
tree is built or changed above the leaves. The one new clock gate,
``u_ant_mute_gate``, takes the ungated clock net that feeds
``u_out_shift_gate`` and drives its eight registers directly, without the
root buffer that the tree builder put behind the other gates, so those
registers are clocked one buffer earlier than their neighbours. A flip-flop adds about 0.5 fF to a leaf that drives
10 to 30 sinks, well under a picosecond of arrival. The clock spread of
release 1.2 comes from row 0 pair 0's read-address registers (about 20 ps
early) and MAC column 4's first multiplier stage (about 16 ps late). Column
4's ``m1_mute`` therefore goes on another leaf of that stage's gate when the
neighbour's leaf is the late one, and the spread is checked on the first
placed trial.

The first trials changed two things here (run record of the antenna mute
ECO). The new gate drives its registers through a ``BUFx4f``, as the tree
gives the other configuration gates, because alone it left them 10 ps over
the clock slew limit at TT. And the change's wires, with the router's
moves around them, add a few tenths of a picosecond at the latest
registers (one long net from the delay line added 0.7 fF to the net behind
column 4's first multiplier gate), which is all the spread of release 1.2
leaves. So the ECO takes the driver of the earliest leaf, row 0 pair 0's
nine read-gate registers, 3 ps ahead of the next and with 40 ps of setup to
spare on their launches, to the next higher threshold voltage. That keeps
its footprint and wires and moves the early end of the spread by 3 ps.
Wider spacing on the long nets kept their coupling off the clock, but took
the incremental global route from 0 to 10 overflowed edges, so it was
dropped.

Every new flip-flop is a scan flip-flop (``SDFHx1``) and enters an existing
chain of its clock domain just ahead of its neighbour, with the neighbour's
scan enable. Where the two share a clock net the scan path has no skew. The
``config_ant_mute`` bits sit ahead of ``config_out_shift`` bits, which are
clocked behind another gate, so their shift paths are timed in the shift
mode like any other. The 88 registers spread over the chains of their
neighbours, which leaves the 14 ``clk_core`` chains at 721 to 753 flip-flops,
within 10% of each other. The ECO writes the chain record again, which the
scan shift simulation reads for each chain's length. The new clock gate's
test enable is ``scan_en``, like every other gate.

Only ``config_ant_mute`` has a reset, which it takes as the other
configuration registers do: the gate opens on ``core_reset`` and the data
input is 0 while it is set. The pipeline bits have no reset, like the
``*_shift`` bits that they travel with, because ``ant_valid`` is cleared by
the reset and ``ant_data`` is undefined without it.

Timing
~~~~~~

The flow's timing of release 1.2 on sign-off's extraction gives these slacks
at SS:

.. list-table:: Slack of the paths that the change touches (release 1.2)
   :header-rows: 1

   * - endpoints
     - setup (ps)
     - hold at FF (ps)
   * - ``ant_sample`` data inputs
     - 16.0
     - 32.0
   * - ``ant_data`` ports
     - 21.9
     -
   * - ``response_data`` bits 0 to 9
     - 23.8 to 62.2
     - 63.1 to 84.5
   * - ``u_apply.out_shift``
     - 505.0
     - 23.7

A gate in front of the ``ant_sample`` data inputs would cost 15 to 20 ps and
miss the +10 ps target, so the mute enters through the registers' scan
multiplexer instead. Each output register drives its pin through the
inverter behind its inverted output and a buffer, so a captured 0 reads 0 at
the pin. The ECO script counts the inverters on each of the 256 paths and
stops if one has an even number. For each column the scan enable of its 32 output
registers becomes ``scan_en`` OR ``acc_mute`` (one OR gate), and each scan input
becomes the previous chain bit AND ``scan_en``. In functional mode a muted RE
therefore loads the scan input, which is 0. In shift mode the enable is 1 and
the scan input is the chain. The data input, the output path and the port
timing stay as routed. The new enable path starts at ``acc_mute``, which is
loaded a cycle ahead of the output register, and passes two gates, so it has
most of a cycle.

The read path takes the new values through the scan multiplexer of
``response_data`` in the same way, because a gate ahead of its data inputs
took bits 4, 6 and 8 below the target in the first trial. A read of 0x0005
enables the scan input of bits 7 to 0, which then carries
``config_ant_mute``, and a read of ``ID`` does the same for bits 8 (0) and 9
(1). The decode starts at registers that settle a cycle before
``response_data`` is loaded, and each of them gets a single buffer beside it
as its only new load, so the paths that it already drives keep their
timing.

The pipeline bits are register to register through an inverter, since the
scan flip-flops have only an inverted output. Paths between two stage gates
can see up to 30 ps of skew at FF, so hold is repaired on the new paths
alone, with every start cell and net held unchanged.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table:: Targets of release 1.3 and what the change should give
   :header-rows: 1

   * - figure
     - release 1.2
     - expected
     - target
   * - cells added
     -
     - about 490 (88 flip-flops, 1 gate, 88 inverters, 264 output-stage
       gates, about 50 in the register block and repairs)
     - recorded
   * - cells removed
     -
     - up to 10 inverters in the read path, each replaced
     - replaced cells only
   * - cells moved
     -
     - 0
     - 1,175
   * - nets rerouted
     -
     - about 1,000 of 66,224 (1.5%)
     - 3,311 (5%)
   * - cell area (um2)
     - 9,367.9
     - about 9,433 (flip-flops 32, gates 33)
     - 9,480
   * - power on the workload (mW)
     - 154.9
     - about 155.4 (72 flip-flops clocked with the stream)
     - 156.4
   * - setup at SS (ps)
     - +13.4
     - +12 or more
     - +10
   * - hold cells
     - 453
     - under 500
     - 1,000
   * - ``clk_core`` skew at SS (ps)
     - 35.5
     - 35.5
     - 35.5
   * - overflowed edges
     - 3
     - 3
     - 3

Checks
~~~~~~

The ECO's netlist is proved equal to the patched RTL by the flow's own
equivalence run and by sign-off's ``equiv`` (against the patched RTL as
synthesized) and ``rtl`` checks. Sign-off also runs the bench, with the mute
cases, on both netlists. The scan shift simulation and the four-state reset
run, which watches ``ANT_MUTE`` too, run on the ECO's layout and patched RTL.

The frozen part of the sign-off configuration keeps ports, pin shapes and
order, and the outline. Placement is not frozen, because the new cells need
sites and the removed read-path inverters count as changes; the figures
above bound it instead.


Release 2.0
-----------

Release 2.0 is the next full spin of the block. The antenna mute change of
release 1.3 goes into the RTL, and the block is synthesized, placed, routed
and closed again on release 1.3's outline and pins. It also gets spare
cells, so that a later fix can be made in metal alone, which release 1.2's
database cannot give. The function is release 1.3's exactly: ``ID`` stays
0xBF70_0208, and no register, port or timing of the interface specification
changes.

What changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Changes
   :header-rows: 1

   * - part
     - release 1.3
     - release 2.0
   * - RTL, reference model, four-state run
     - release 1.2's, with the mute patches applied to a copy
     - the mute patches folded in, byte for byte release 1.3's patched copy
   * - bench cases
     - regenerated in the copy
     - regenerated from the folded model, equal to release 1.3's
   * - layout
     - ECO on release 1.2's routed database
     - full flow from synthesis, with a spare-cell stage
   * - clock tree
     - ECO added a buffer behind the new gate and took the earliest leaf's
       driver to RVT
     - the tree builder roots every gate's tree in a buffer (Tree behind the
       gates), and the routed ECO stage takes the earliest ``clk_core``
       leaf's driver to a higher threshold voltage where the spread needs it
   * - pins
     - placed by the pin placer within the edge regions of Pins and
       keep-outs
     - every signal pin where release 1.3's LEF has it, from the pin table
       written from that LEF (the pin placer, given the new netlist, moved
       233 of them)
   * - placement
     - release 1.2's
     - the bus crossing of the central channel held to 50% of cells during
       global placement
   * - sign-off configuration
     - ``bfw-mute`` on the ECO's layout
     - ``bfw`` alone, with goals on power, area and ``clk_core`` skew

The ECO scripts and their configuration start from release 1.2's sources,
so they leave main. Release 1.3 is rebuilt from its own commit.

The mute bits travel with the delay line along the central channel and
fan out to the columns at its east end, so the full spin has more wires in
the bus crossing than release 1.2 had. Its first global routes overflowed
31 to 32 gcell edges there without spare cells, against 3 for release 1.2.
The placer now keeps the crossing, from the third pair's channel to the W2
fences, at 50% of cells, as the plan's floorplan asked of the channels from
the start, which leaves its horizontal tracks to the buses.

Spare cells
~~~~~~~~~~~

A fix that a later metal-only change can make in this block is small: a
missed enable term, an inverted condition, a register that must hold one
cycle longer, or a read-back bit. It needs a few two-input gates and
inverters, a buffer to drive a longer wire, an AND-OR or OR-AND gate, a
2-to-1 multiplexer (the kit has none, so an ``AO22`` with an inverter) and
sometimes a register. The spare cells come in groups of that mix, all LVT,
since a fix must meet timing at SS with whatever wire it adds.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use
   * - ``SDFHx1`` (scan flip-flop)
     - 1
     - 0.3645
     - register, retiming stage
   * - ``NAND2x2``
     - 1
     - 0.1458
     - AND term, with an inverter
   * - ``NOR2x1``
     - 1
     - 0.0875
     - OR term
   * - ``INVx2``
     - 2
     - 0.1166
     - polarity, multiplexer select
   * - ``BUFx4``
     - 1
     - 0.1021
     - long wire, fanout
   * - ``AO21x2``
     - 1
     - 0.1021
     - AND-OR
   * - ``OA21x2``
     - 1
     - 0.1021
     - OR-AND
   * - ``AO22x2``
     - 1
     - 0.1458
     - 2-to-1 multiplexer
   * - ``TIELOx1``
     - 1
     - 0.0437
     - holds the group's inputs low
   * - group
     - 10
     - 1.2101
     -

The groups stand on a regular pattern, denser where the logic is:

.. list-table:: Spare groups by region
   :header-rows: 1

   * - region
     - pattern
     - groups
   * - west region (registers, apply control, decompressor, expander,
       ingress)
     - 2 columns x 12 rows, 16.2 x 16.4 um
     - 24
   * - east region (MAC columns, output registers)
     - 4 columns x 12 rows, 16.1 x 16.4 um
     - 48
   * - central channel (delay line, write bus)
     - two rows at y = 91.0 and 105.5 um, 16.6 um apart in x and staggered
       by half of it, none within 6 um of the bus crossing's M5 strap pair
     - 24
   * - bank-pair channels (write registers, W1, write gates)
     - 3 up the middle of each of the 8 channels, 28 um apart
     - 24
   * - all
     -
     - 120

With one more flip-flop in the west region's groups that stand among the
``clk_fh`` and ``clk_reg`` registers (8 and 3, see below), that is 1,211
cells and 149.2 um2, 1.6% of release 1.3's 9,434.7 um2 of standard cells.

The crossing of the W1 to W2 buses over the central channel, between the
last two pairs' channels, keeps one M5 strap pair, and global routing has the
least horizontal room beside its stacked vias. On the first placed trials a
group on either side of that pair added four overflowed edges there, so a
group of the pattern that falls within 6 um of the pair moves out to 6 um
from it.

Reach
~~~~~

A fix puts one spare gate into a path. The path then drives a wire out to
the group and the spare drives a wire back, each about as long as the
distance from the path's register to the group. The kit's SS Liberty, at
30 ps input slew, gives these delays for 20 um of wire each way (3.5 fF of
wire and one register pin, 4.1 fF):

.. list-table:: Fix budget at SS, 20 um each way
   :header-rows: 1

   * - part
     - delay (ps)
   * - spare ``NAND2x2`` driving 4.1 fF (worse edge)
     - 32
   * - spare ``AO21x2`` driving 4.1 fF (worse edge)
     - 42
   * - the path's own x1 RVT driver with 4.1 fF more load
     - 19 to 27
   * - wire RC, both wires
     - 2
   * - one spare gate and its wires
     - 53 to 71

Power recovery after routing takes every path that it can touch down to
14 ps of setup slack, so the slack that a path keeps depends on its kind.
Release 1.2's routed layout, timed by the flow at SS on sign-off's
extraction, gives:

.. list-table:: Setup slack through registers at SS (release 1.2, ps)
   :header-rows: 1

   * - logic
     - registers
     - lowest
     - 10th percentile
     - median
     - share at 70 ps or more
   * - configuration (``config_*``, decoded headers)
     - 78
     - 25.3
     - 122.6
     - 326.1
     - 96%
   * - control (state, counters, enables of the west units)
     - 466
     - 10.4
     - 21.6
     - 73.4
     - 52%
   * - MAC columns
     - 4,895
     - 13.1
     -
     - 41.4
     - 36%

A one-gate fix within 20 um needs 63 to 81 ps of slack with the 10 ps that
sign-off asks for. It fits in almost every configuration path and in about
half of the control paths (fewer for the AO21 end of the range). A
multiplexer fix puts an inverter and an ``AO22`` in series, about 80 to
90 ps with its wires, and fits the configuration paths alone. This sets
the reach at 20 um, measured from a register's centre to its group's
centre along x and y. The pattern's worst case is 16.2 um in the west and
east grids, 15.5 um in the central channel away from the crossing's strap
pair and 20 um in a pair channel. On the placed trials the farthest register
stood 18.3 um (a W1 weight register at the edge of pair channel g3) and
19.5 um (column 7's ``w3_mute``, in the bus crossing, when the groups
beside the strap pair were left out) from its group. A group may stand up to 4 um
from its pattern centre, so the pattern alone does not bound the reach at
20 um everywhere (a pair channel's ends reach 24 um); the floorplan check
measures every register of every layout and fails above 20 um.

The MAC datapath, the W1 and W2 registers, and the control counters that
power recovery took to the floor keep less slack than the budget, so a
metal-only fix there is out of reach. Retiming such a path would take a
stage across a whole bus (a 36-bit accumulator, or 32 bits of weight and
sample with their valid bits) and change the latency that the interface
specification states, which a group's one spare flip-flop cannot serve.

Connections
~~~~~~~~~~~

Each group's tie cell drives every input of the group, the flip-flop's
``D``, ``SI`` and ``SE`` included, so no input floats and no spare switches
but the flip-flop's clock pin. Outputs are left open. A spare flip-flop is a
scan flip-flop whose clock pin goes to its clock port's net when the group
is placed, so that the tree builder gives it a leaf like any other register.
It stays off the chains. A fix that uses it rewires ``D`` and its loads,
and joins it to its domain's chain between two neighbours by ``SI`` and
``SE`` (``scan_en``) in the same metal change.

The first layouts put the spare flip-flops on the chains, as the interface
specification's rule for the function's flip-flops reads. Sign-off's
equivalence check then left the next states of 3 and 4 of the 131 spare
flip-flops undecided in two layouts (a register with no counterpart in the
synthesized netlist, whose next state is 0 only under ``scan_en`` held at
0), where it proved every spare flip-flop off the chains. The spares
therefore stay off the chains, and the interface specification says so.

The group's own flip-flop takes ``clk_core``. The ``clk_fh`` registers of
release 1.2 stand at x = 0 to 16 um and y = 33 to 163 um (the ingress FIFO),
and the ``clk_reg`` registers at x = 16 to 30 um and y = 8 to 32 um. The
west region's groups at x = 8.1 um between y = 32 and 168 um therefore also
hold a ``clk_fh`` flip-flop (8 groups), and those at x = 24.3 um below
y = 42 um a ``clk_reg`` flip-flop (3 groups), so that a fix in those domains
uses a register on its own clock and chain (chains 14 and 15).

The spare flip-flops hang on the ungated clock nets, so the tree builder
puts them on leaves of ungated registers, never behind a clock gate. A spare
that still lands on a ``clk_core`` leaf which clocks a register within 2 ps
of the earliest or the latest ``clk_core`` arrival at SS moves to the
nearest other leaf once the tree is built, since the skew target has little
room. The 131 spare flip-flops switch their clock pins every cycle; the
power check of the spin's sign-off run gives their cost, which the spin's
record states beside the power goal. Being off the chains, the spare cells'
stuck-at faults are not tested; they serve no function until a fix uses
them, and the fix's own sign-off then covers the cells that it uses.

Sign-off must stay clean with the spare cells in. The spare flip-flops are
clocked and their inputs are tied, so sign-off finds no unclocked register
and no unconstrained end. An entry in
an ``[[allow]]`` table, if sign-off asks for one, names only ``spare_*``
cells and gives this reason. Each tie cell drives 20 inputs (23 with a
domain flip-flop), under the flow's fanout limit of 32.

Flow
~~~~

The spare cells are a layout stage, not RTL. The stage runs after the scan
swap and before global placement, finds the regions from the macros as the
placement stage does, and puts each group at the first free sites within
4 um of its centre, fixed, so that the placer spreads the logic around it.
Every spare instance and net begins with ``spare_``. Every stage marks the
spare cells and their tie nets ``dont_touch``, and the routed ECO's sizing
and threshold-voltage loops skip them by name, so no repair, hold repair,
power recovery or ECO sizes, buffers, moves or removes one. Only the tree builder rewires a spare flip-flop's clock pin. The floorplan check holds the final
layout's spare cells to the placed layout's list, cell by cell.

The placer's density limit over the bus crossing covers x = 158.0 to
207.2 um (from the third pair's channel to the W2 fences) and y = 85.0 to
111.6 um (the central channel less the macro halo), at 50% of cells. It
holds during global placement only. Repair, clock and hold buffers may
fill it again, and the global route's overflow figure, which the flow
checks on every layout, shows whether they did.

The routed ECO times setup at SS with the chip's buses on the reserved M7
tracks switching against the block. Each of its extractions also extracts a
copy of the routed DEF with a wire on every reserved track, keeps every
coupling, and grounds each coupling of a block net to those wires at twice
its value (``eco_reserved_factor``), as the reserved-track check counts it;
hold at FF reads the DEF as it is. The first candidate's ECO timed setup on
empty tracks only, and its power recovery left the write-address and
slot-select buses of row 0's pairs, which run up the pair channels under
the reserved tracks, 14 ps that the coupling took back twice over (+6.9 ps
with the coupling counted twice, against release 1.3's +7.4 ps). With the
coupled timing the ECO keeps the setup floor on those paths as well.

Targets
~~~~~~~

Release 2.0 keeps release 1.3's targets, with the area goal raised by the
planned spare area: power on the workload at most 156.4 mW; standard-cell
area at most 9,480 + 149.2 = 9,629.2 um2 (and never above 9,670); setup at
SS at least +10 ps; at most 1,000 hold cells; ``clk_core`` skew at SS no
worse than release 1.2's 35.5 ps; every SRAM clock lead at least 5 ps inside
its window; at most 3 overflowed gcell edges in the global route after the
stage's repair, counted as release 1.2's were, with none the aim; static
drop at most 3%; SLVT at most 25%; setup at SS with the coupling to the
reserved M7 tracks counted twice no worse than release 1.3's +7.4 ps.

A later metal-only fix
~~~~~~~~~~~~~~~~~~~~~~

A fix changes V1 to V6 and M2 to M7 only. Every cell, its M1 and the fill
keep their places. The fix takes the spare's inputs off the tie net and
onto the nets that it needs, and its output onto the load, and reroutes
those nets. A spare flip-flop that the fix uses stays on its leaf, or moves
to the leaf of its neighbours by a clock wire, and joins its domain's chain
between two neighbours by its ``SI`` and ``SE`` (``scan_en``) wires. The fix
is signed off as release 1.3 was, with a ``[frozen]`` table that keeps every
cell, the spare cells included, in place.

STATUS event flags (release 2.1)
--------------------------------

Release 2.1 adds four sticky event flags to ``STATUS`` (interface
specification, Event flags) and reads 0xBF70_0300 + ``N_ANT`` from ``ID``.
The change is made in metal alone on release 2.0's routed database as make
rebuilds it (final DEF aabf989a3c14): every cell keeps its master, place and
threshold voltage, the fill stays, and only spare cells take the new
function. The frozen RTL and scripts stay as they are. The RTL, model and
case changes are patches in ``eco/``, which make applies to a copy under
``build/status``, and the ECO is a script on the routed database.

RTL change
~~~~~~~~~~

``bfw_regs`` gets a four-bit register ``status_flags`` on ``clk_core``,
without a clock gate:

.. code-block:: systemverilog

   flag_events = {reset_increment, drop_increment, missing_increment, |late_increment};
   flag_clears = (register_write && access_address == ADDRESS_STATUS) ? access_data[4:1] : 4'd0;
   status_flags <= core_reset ? '0 : flag_events | (status_flags & ~flag_clears);

The increments are the counters' own inputs, so a flag sees every event that
its counter counts, also when the counter is saturated or cleared in the same
cycle, and an event wins over a clear. ``STATUS`` reads
``{27'd0, status_flags, status_refused}``, and ``IDENTIFIER`` becomes
0xBF70_0300 + ``N_ANT``, which sets bit 8 of an ``ID`` read. The patched RTL
synthesizes to 51,885 cells and 11,370 registers (four more than release
2.0); it is the reference of sign-off's equivalence check, not a layout.

Gate-level change
~~~~~~~~~~~~~~~~~

The synthesized netlist holds no single net for a ``STATUS`` write or read,
so the change builds them from decodes that exist. The nets below were found
on release 2.0's final netlist by their function: the register outputs of
``bfw_regs`` and the increment registers were given random and biased values
(the register map, beam addresses, and every address one bit away from
0x0000 and 0x0004, so that a decode that ignores an address bit cannot
match), every net in the fan-in of a ``bfw_regs`` register was evaluated
from the cells' Liberty functions, and each wanted function was looked up
(``scripts/status_query.py``, which the ECO runs again on the rebuilt
netlist). Where two buffered copies match, the one with more loads is
taken. A match by simulation is not a proof; sign-off's equivalence check of
the ECO's netlist against the patched RTL is.

.. list-table:: Existing nets that the change taps
   :header-rows: 1

   * - function
     - net (driver)
   * - ``access_address == 0x0004``
     - ``_034282_`` (``AND4x1`` R)
   * - ``access_address == 0x0000``
     - ``_034427_`` (``AND4x1`` R)
   * - ``register_write`` (write in ``BRIDGE_ACCESS``, not the beam window)
     - ``_021508_`` (``INVx1`` R)
   * - ``bridge_state[1]`` (``BRIDGE_BEAM``)
     - ``net9267`` (``INVx1`` R)
   * - ``access_write``
     - ``net3655`` (``INVx1`` R)
   * - ``access_data[1]``
     - ``_021100_`` (``INVx1`` R)
   * - ``!access_data[2]``, ``!access_data[3]``, ``!access_data[4]``
     - ``access_data[2]`` to ``[4]`` register outputs
   * - ``late_increment[0]``
     - ``_020866_`` (``INVx1`` R)
   * - ``!late_increment[1]``, ``!missing_increment``, ``!drop_increment``, ``!reset_increment``
     - the increment registers' outputs
   * - ``!core_reset``
     - ``net8105`` (``INVx1`` R, the register block's reset leaf)
   * - ``response_data`` bits 1 to 4 and 8, next value
     - ``_052041_``, ``_052042_``, ``_052044_``, ``_052045_``, ``_057958_``

A read loads ``response_data`` through a clock gate that opens on
``access_done`` alone (``response_data`` has no reset), so the new read
term only needs to be right when the gate is open. It is ``!access_write && !bridge_state[1] && address`` and the flag,
ORed into the old next value of the bit: in ``BRIDGE_ACCESS`` it adds the
flag to a ``STATUS`` read, and in ``BRIDGE_BEAM`` it is 0. The decode
``!bridge_state[1]`` is used rather than ``bridge_state[0]``, whose nets keep
only 23 ps (below). Each flag's next state is built as
``(event | flag & !clear) & !core_reset``, with ``clear = status_write &
access_data[k]``. The cells are the spare groups' own types. ``lo`` is the
group's tie net, which also turns an ``AO21`` or ``OA21`` into an AND.

.. list-table:: Functions and the spare cells that take them
   :header-rows: 1

   * - function
     - cell
     - inputs
   * - ``read_select = !bridge_state[1] & !access_write``
     - ``spare_013_nor2_0``
     - ``net9267``, ``net3655``
   * - tie high, for the ORs below
     - ``spare_013_inv_1``
     - ``spare_013_lo``
   * - ``id_read_n = !(address 0x0000 & read_select)``
     - ``spare_012_nand2_0``
     - ``_034427_``, ``read_select``
   * - ``response_data[8]`` next: ``old | id_read``, as ``NAND2`` of the old value's inverter input and ``id_read_n``
     - ``spare_013_nand2_0``
     - input of the inverter that drives ``_057958_``, ``id_read_n``
   * - ``status_read`` (two cells)
     - ``spare_014_nand2_0``, ``spare_014_inv_0``
     - ``_034282_``, ``read_select``
   * - ``response_data[k]`` next: ``old | status_read & flag_k``
     - ``spare_014_ao21_0`` (bit 1), ``spare_013_ao22_0`` (bit 3), ``spare_013_ao21_0`` (bit 4)
     - ``status_read``, ``flag_k``, old next value (the ``AO22`` takes it on ``B1`` and high on ``B2``)
   * - ``response_data[2]`` next: ``old | flag_2_read``, with ``flag_2_read = status_read & flag_2``
     - ``spare_013_oa21_0``, ``spare_012_ao21_0``
     - old next value, ``flag_2_read``, high; ``status_read``, ``flag_2``, ``lo``
   * - ``status_write = register_write & address 0x0004``
     - ``spare_014_oa21_0``, buffered by ``spare_013_buf_0``
     - ``_021508_``, ``lo``, ``_034282_``
   * - ``access_data[2]``, ``[3]``, ``[4]`` (inverted register outputs)
     - ``spare_012_inv_1``, ``spare_014_inv_1``, ``spare_012_inv_0``
     - register outputs
   * - ``!core_reset`` buffered
     - ``spare_014_buf_0``
     - ``net8105``
   * - bit 1 (late): event ``= late_increment[0] | late_increment[1]``
     - ``spare_002_inv_0``, ``spare_002_nand2_0``
     - ``_020866_``, ``!late_increment[1]``
   * - bits 2, 3, 4: event ``= !(!increment)``
     - ``spare_000_inv_0``, ``spare_001_inv_0``, ``spare_015_inv_0``
     - increment register outputs
   * - ``clear_k = status_write & access_data[k]``
     - ``ao22_0`` of groups 002, 000, 001, 015 (bits 1 to 4)
     - ``status_write``, ``access_data[k]``, ``lo``
   * - ``hold_k = flag_k & !clear_k``
     - ``nor2_0`` of the same groups
     - flag register output, ``clear_k``
   * - ``next_k = (event_k | hold_k) & !core_reset``
     - ``oa21_0`` of the same groups
     - ``event_k``, ``hold_k``, buffered ``!core_reset``
   * - ``flag_k`` (for the read)
     - ``inv_1`` of the same groups
     - flag register output
   * - flag registers, bits 1 to 4
     - ``spare_001_dff_0``, ``spare_000_dff_0``, ``spare_014_dff_0``, ``spare_012_dff_0``
     - ``next_k``

Seven groups are used (000, 001, 002, 012, 013, 014, 015), all within 30 um
of the register block (x = 14 to 30 um, y = 6 to 43 um) or of the increment
registers (x = 9 to 15 um, y = 41 to 67 um). The 12 groups of the west grid
below y = 100 um hold 12 cells of each type (24 ``INVx2``), of which the
change takes 4 ``NAND2x2``, 5 ``NOR2x1``, 13 ``INVx2``, 2 ``BUFx4``, 3
``AO21x2``, 6 ``OA21x2``, 5 ``AO22x2`` and 4 flip-flops, 42 cells. Beside
the register block ``spare_013_inv_0``, ``spare_013_dff_0``,
``spare_014_nor2_0``, ``spare_014_ao22_0`` and four cells of ``spare_012``
stay free.

Clocks of the flag registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flags have no clock gate in the RTL, so each flag register must hang on
an ungated ``clk_core`` leaf. The tree stage joined every spare flip-flop to
its nearest leaf, and any tree buffer that drives only register clock pins
counts as one, so most spares near the register block sit behind gates
(``spare_012``, ``spare_013`` and ``spare_014`` behind the gates of
``clockgate$_92``, ``$_87`` and ``$_24``). Traced back to ``clk_core`` on
release 2.0's database:

.. list-table:: Flag registers and their leaves
   :header-rows: 1

   * - flag
     - register
     - leaf now
     - leaf after the change
   * - bit 1, late
     - ``spare_001_dff_0``
     - ``leaf_39`` (ungated)
     - ``leaf_39``
   * - bit 2, missing
     - ``spare_000_dff_0``
     - ``leaf_38`` (ungated)
     - ``leaf_38``
   * - bit 3, drop
     - ``spare_014_dff_0``
     - behind ``clockgate$_24``
     - ``leaf_39``, by a clock wire of about 11 um
   * - bit 4, reset
     - ``spare_012_dff_0``
     - behind ``clockgate$_92``
     - ``leaf_38``, by a clock wire of about 7 um

``leaf_38`` clocks the register block's bridge registers and ``leaf_39`` its
``late_count`` registers. At SS with the reserved-track coupling counted
twice their registers arrive at 338.2 to 341.6 ps and 338.9 to 340.5 ps
against the ``clk_core`` spread of 320.1 to 351.2 ps, so they stand 18.0
and 9.6 ps (``leaf_38``) and 18.7 and 10.6 ps (``leaf_39``) inside its two
ends, and at FF 13.3 and 8.9 ps and 14.0 and 9.6 ps. Both keep the 5 ps
that the flags need from either end.

The first candidate took ``spare_013_dff_0`` (behind ``clockgate$_87``) for
bit 3 and moved it to ``leaf_38`` by 2 um of clock wire. Its old leaf's net
has M7 wires, which the reroute of a net that loses a pin would change, so
``spare_014_dff_0``, whose old leaf net lies on M1 to M3, took its place.

Scan
~~~~

Each flag register joins a ``clk_core`` chain between two neighbours on its
own leaf: the flag's ``SI`` takes the first neighbour's output net and the
second neighbour's ``SI`` takes the flag's output. The flag's ``SE`` takes a
nearby ``scan_en`` leaf with room for the pin: the first candidate joined
the neighbours' own leaves, and the one of ``u_regs.core_acknowledge``,
already at 283 ps, reached 330 ps of slew at SS with two more pins (limit
320 ps). The leaves taken run at 78 to 171 ps in release 2.0 (those of
``u_core_reset_sync.stage2``, ``u_expander.write_data[210]``,
``u_decompress.header_beam[1]`` and ``u_regs.late_count[0]``).
Synchronizer stages that are not the last are never split. On ``leaf_38``
the pair ``u_regs.u_reg_request_sync.stage2`` to ``u_regs.core_acknowledge``
takes bits 4 and 2 in that order, and on ``leaf_39`` the pair
``u_regs.late_count[15]`` to ``late_count[14]`` takes bits 3 and 1. Each
shift path then runs between two registers on one leaf, so hold in shift
sees no skew. The two nets that gain a flag's ``SI`` keep 366.4 and
396.0 ps at SS with the coupling counted twice, far above the tap rule's
bound; ``late_count[1]``, the first choice for bit 1, keeps 59.7 ps and
would have kept about 6 ps above its floor. The change leaves 127 of the 131 spare
flip-flops off the chains, and the ECO writes the chain record again for the
scan shift simulation.

Loads added to existing nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A net that gains a load is tapped only where the worst setup slack through
its driver, at SS with the reserved-track coupling counted twice, exceeds
10 ps plus the tap's cost; otherwise a spare buffer takes the loads or
another net of the same function is tapped. The slack was read on release
2.0's final DEF with the coupled SPEF of the reserved-track check
(``scripts/status_taps.tcl``). The cost is 1.3 times the driver's delay
slope at SS (kit Liberty, 20 ps input slew, ps per fF) times the added
capacitance: 0.6 fF per pin and 0.17 fF per um of wire, measured from the
nearest pin of the net to each new pin along x and y; the factor covers the
slower edge downstream. The figures are estimates from cell positions; the
ECO's extracted layout is the check.

.. list-table:: Taps at SS, coupling counted twice (ps)
   :header-rows: 1

   * - net
     - driver
     - slack
     - added wire (um)
     - cost
     - left
   * - ``net9267``
     - ``INVx1`` R
     - 82.2
     - 6
     - 13
     - 59
   * - ``net3655``
     - ``INVx1`` R
     - 40.6
     - 9
     - 17
     - 13
   * - ``_034282_``
     - ``AND4x1`` R
     - 139.6
     - 12
     - 31
     - 98
   * - ``_034427_``
     - ``AND4x1`` R
     - 95.6
     - 10
     - 23
     - 62
   * - ``_021508_``
     - ``INVx1`` R
     - 81.1
     - 8
     - 17
     - 54
   * - ``_021100_``
     - ``INVx1`` R
     - 243.0
     - 17
     - 30
     - 203
   * - ``access_data[2]``, ``[3]``, ``[4]`` outputs
     - ``SDFHx1`` R
     - 86.7, 124.1, 58.9
     - 11, 29, 13
     - 29, 64, 32
     - 47, 50, 17
   * - ``_020866_``
     - ``INVx1`` R
     - 484.0
     - 14
     - 25
     - 449
   * - ``!late_increment[1]``
     - ``SDFHx1`` R
     - 41.1
     - 8
     - 24
     - 7
   * - ``!missing``, ``!drop``, ``!reset_increment``
     - ``SDFHx1`` R
     - 338.0, 397.8, 351.2
     - 60, 26, 15
     - 130, 59, 40
     - 198, 329, 301
   * - ``net8105``
     - ``INVx1`` R
     - 52.3
     - 8
     - 16
     - 26

The positive ``access_data[3]`` and ``[4]`` nets (routed on M7) and the
positive ``core_reset`` nets (20.5 ps, or routed on M7) are not tapped. The
first candidate tapped the positive ``access_data[2]`` net, whose driver
(``INVx1``) then drove 76 um more wire to group 000 and its seven loads
reached 350 ps of slew at SS against the 320 ps limit. The inverted
register outputs, each through a spare inverter beside it, and the reset
leaf of the register block serve instead. ``bridge_state[0]`` (23.3 ps in both polarities) is not
tapped. ``!late_increment[1]`` keeps 7 ps above its floor by this estimate,
the least of all taps.

The five ``response_data`` bits get a gate in their next-value path. Their
old paths keep 65.5, 53.9, 44.4, 40.8 and 37.6 ps (bits 1 to 4 and 8). The
first candidate's gates cost 17 to 60 ps by the flow's timing at SS: an
``AO21`` in group 013, which lies between the old drivers and the
registers, 17 ps; an ``OA21`` there 33 ps; an ``AO22`` there 45 ps, and in
group 014, 8 um past the drivers, 47 ps for an ``AO21`` and 60 ps for an
``AO22``, whose two ``B`` pins both loaded the old driver (an ``AO331x1``).
That left bit 2 at +8.1 ps in sign-off, under the 10 ps target, and
matching the cells to the slack (the ID bit on group 013's ``AO21``) left
the ID bit at +10.3 ps. The ID bit's old value is the output of an inverter
beside its register, so a ``NAND2`` of that inverter's input and the
inverted ID decode now drives the register in its place (one gate for two,
``old | id = !(!old & !id)``), and the inverter is left without a load. Of
the other bits, the one with the least slack (bit 4, 40.8 ps) takes group
013's ``AO21``, bit 3 its ``AO22``, bit 2 its ``OA21`` with the AND made in
group 012, and bit 1 group 014's ``AO21``. An ``AO22`` takes the tie-high
on ``B2``, so that the old driver sees one pin. By the flow's timing at SS
the five bits then keep 18.8, 19.2, 26.6, 12.1 and 20.8 ps. The new
paths themselves are short against the 709 ps period: a flag register to a
``response_data`` register passes two gates and at most 60 um of wire, an
increment register to a flag register three gates and 75 um, and the
``STATUS`` write decode five gates; each is expected above 250 ps of slack
at SS. Hold at FF on the new paths is at least a clock-to-output delay and
two gates (about 40 ps) against clock differences of a few ps between the
register block's leaves, and the shift paths run within one leaf.

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` compares the ECO's final netlist with the patched RTL
synthesized by the frozen script (``files.synth``); ``rtl`` compares it with
the patched RTL. The spare flip-flops keep their instance names, and each
used one is matched to its RTL register (``u_regs.status_flags[1]`` to
``[4]``) by its next-state function, as the check matches renamed registers.
The unused spares stay tied and off the chains, as in release 2.0.

The flow's own proof cannot take the ECO's netlist against the patched RTL
in one step: with the hints of either synthesis run it ended undecided (no
relation found between the registers, within 300 and 600 s, also with the
resets named), and without hints it had not ended after 420 s. It goes in
two steps, as release 1.3's did: the patched RTL's own synthesis against
the patched RTL, with that run's hints, and the ECO's netlist against that
synthesis. For the second step the four flag registers take their RTL
registers' names in a copy of the netlist, after the ECO's own record
(``flag_registers.txt``); without the names it also found no relation.
``scripts/rename_registers.py`` fails on a map entry that names no single
instance. Both steps run with ``scan_en`` held at 0 (``make
status_equiv``).

Layers
~~~~~~

The change leaves M7 and V6 as release 2.0 drew them, with the reserved M7
tracks. The global router gives the changed nets guides on M2 to M6 only.
The detailed router keeps the flow's M2 to M7, because with M6 as its top
layer it ripped up and rerouted every net that already had M7 wires (2,178
nets in the first trial); instead, while it routes, every free stretch of
every M7 track within x = 0 to 45 um and y = 0 to 125 um carries a keep-out
(``scripts/status_m7_keepout.py``), which the script removes afterwards. No
net that the change reconnects has M7 wires. New connections reach the
spare cells' M1 pins by V1, whose M1 enclosures are new M1 shapes; no M1
wire is drawn, and the cells and fill (the base layers) stay as they are.
The changed masks are therefore M1 to M6 and V1 to V5. The ``[frozen]``
table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``, and names M7 and V6 as unchanged layers.

Expected figures
~~~~~~~~~~~~~~~~

About 80 nets change: 41 new nets, 15 tapped nets, the five ``response_data``
next-value nets, seven tie nets, three clock nets, three scan nets and three
``scan_en`` nets. The goal is at most 150 rerouted nets, and release 2.0's
goals stand (power at most 156.4 mW, standard-cell area at most
9,629.2 um2, ``clk_core`` skew at most 35.5 ps). Area and placed cells do
not change. Power rises by the switching of about 40 gates on rare events
and of the read decodes, well under 0.1 mW. ``leaf_38`` gains two clock pins
and about 9 um of wire, which moves its registers by a few tenths of a
picosecond, so the skew stays at about 28.6 ps. Setup at SS is expected to
stay at release 2.0's +14.3 ps (the worst paths are elsewhere), with the
``response_data`` paths at 10 ps or more, hold at FF at release 2.0's
+0.96 ps, and the coupled setup at about +13 ps. The global route's
overflow is expected to stay at release 2.0's 3 edges, since the new wires
are local to the west region.

Four-column derivative (``bfw_n4``)
-----------------------------------

The specification accepts 4 to 8 antenna columns. ``bfw_n4`` is release
2.1's function at ``N_ANT`` = 4, built as a second product beside the
eight-column block, which stays as released. At four columns the RTL builds
beam-table half 0 and weight-bank half 0 alone, so the derivative has nine
macros (BT0 and the eight half-0 bank macros), a 128-bit antenna stream and
an outline of its own. This section plans it through its first full pass.
Its review findings (Bowerbird-BFW design review, Four-column derivative
plan, Q1 to Q11) are folded in.

Names and sizes
~~~~~~~~~~~~~~~

.. list-table:: The derivative against the eight-column block
   :header-rows: 1

   * - item
     - ``bfw`` (release 2.1)
     - ``bfw_n4``
   * - top module and level
     - ``bfw``
     - ``bfw_n4``, a wrapper that sets ``N_ANT`` = 4 on ``bfw`` (instance
       ``u_bfw``), so that no GDS, LEF, Liberty or netlist cell name is shared
   * - sign-off configuration
     - ``signoff/bfw.toml``, ``signoff/bfw_status.toml``
     - ``signoff/bfw_n4.toml``
   * - ``ID``
     - 0xBF70_0308 (0xBF70_0408 from release 2.2)
     - 0xBF70_0304 (0xBF70_0404 on release 2.2's sources)
   * - macros
     - 18
     - 9
   * - ``ant_data``
     - 256 bits
     - 128 bits
   * - synthesized cells
     - 51,885 (11,370 registers)
     - 29,291 (6,966 registers), first synthesis
   * - cell area at synthesis
     - 7,580 um2
     - 4,362 um2
   * - placed cells, spares and taps included
     - 64,000
     - 37,686, first placement
   * - cell area at first placement, taps and spares included
     - 9,552 um2 (final)
     - 5,589 um2

Clocks, modes, port prefixes, scan ports and bench figures are the
eight-column block's. The first synthesis record (``runs/``) gives each
unit's cells against the eight-column build, so that a derivative that kept
the eight-column logic shows there (Bowerbird-BFW design review, H4). Each
MAC column costs about 4,100 cells, half 1 of the banks about 2,900, and the
decompressor shrinks from 7,134 to 4,498 cells with its antenna count.

Die
~~~

The rule is the block's (Die size above), with ``M`` = 9 x 16.72 x 84.00 =
12,640.3 um2, and one more condition: the die must end outside tracks 16 to
31 of an M7 period, so that no reserved bundle of the chip is cut at the
east edge (Q1). The first placement gave ``C`` = 5,589 um2 (cells, taps and
spares), so the core is (12,640.3 + 5,589) / 0.60 = 30,382 um2 and the
unsnapped width sqrt(1.5 x 30,382) = 213.5 um.

.. list-table:: The derivative's outline, fixed at its first placement
   :header-rows: 1

   * - quantity
     - value
   * - die width ``W``
     - 214.272 um (124 x 1.728), 69 M7 periods and 36 tracks
   * - die height ``H``
     - 142.56 um (66 x 2.16), the multiple of 2.16 um nearest ``W`` / 1.5
   * - die area
     - 30,546.6 um2
   * - utilization at first placement
     - 18,229 / 30,546.6 = 59.7%
   * - aspect
     - 1.503

A height of 142.56 um holds one row of 84 um macros and not two, so the
eight-column arrangement of two rows around a central channel cannot be
reused.

Floorplan
~~~~~~~~~

The nine macros stand in one row flush with the north edge, in the
eight-column north row's order and orientations: BT0 at the west end facing
west (R0), then the four pairs, slot 0 mirrored (MY) and slot 1 in R0, each
pair's two slots facing a 12 um pair channel and neighbouring pairs back to
back at 0.072 um. The row is 198.81 um wide on the site grid. It ends 0.02 um
short of the east edge, which leaves a west strip of 15.444 um beside it and
the whole width below it as the logic band, y = 0 to 58.56 um.

North-row orientation puts each bank's read pins at the south end of its pin
edge (y = 58.6 to 95.2 um), facing the band, and its address, enables and
clock at the north end. The row's y origin, 142.56 - 84.00 = 58.56 um, is
1,220 x 0.048 um, so the M4 pins are on track with no shift.

.. list-table:: Regions (um, origin at the south-west corner)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - west strip
     - 0 to 15.444
     - 58.56 to 142.56
     - ingress FIFO beside BT0's pins, ``sec_*`` side
   * - macro row
     - 15.444 to 214.252
     - 58.56 to 142.56
     - BT0 and the eight half-0 bank macros
   * - pair channels g0 to g3
     - 48.958, 94.480, 140.002 and 185.524 to 12 um east of each
     - 58.56 to 142.56
     - slot select, W1, address and write registers, hold buffers
   * - band
     - 0 to 214.272
     - 0 to 58.56
     - expander, decompressor, register block and apply control in the
       west, the layer-sample delay line and the buses in the middle, MAC
       columns in the east
   * - bus turn
     - 15.444 to 170.3
     - 54.56 to 58.56
     - write bus and W1 buses turning under the row, held to 50% of cells
   * - W2 fence
     - 170.3 to 214.3
     - 42.56 to 57.56
     - W2 group select under the east end of the row
   * - column fences
     - 206.3 to 214.272
     - each column's ``ant_data`` pins, y = 2 to 40
     - output registers of each MAC column

The data flow sets this. The expander reads BT0 through the west strip and
the band's west end, and sends its write bus (128 bits of data and about 16
of address and control) east along the band's top to the four pair-channel
mouths, where it turns north to the write registers, as in the eight-column
north row. Each read lands in W1 in its pair channel. The W1 outputs of the
four groups, 512 wires, run east on M6 over the row and the band's top to W2,
and W2 sends each column its 32 bits of the 128-bit weight vector south into
the column fences' rows. The layer sample leaves the apply control in the
band's west part and follows the weight through its delay line along the
band to the W3 registers. The columns drive ``ant_*`` on the east edge, so
their output registers stand along it in fences level with their pins.

The placer sets the units' areas within the band, and the first placement
shows the west units under BT0 and the first pair, and the four columns in
the band's east half (the unit picture in the run record).

Weight broadcast and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read path is the eight-column north row's: ``rd_out`` to W1 within the
pair channel, 239.8 + 2.1 + 52.5 + 33.0 ps with 21.3 ps of uncertainty and
10 ps of derate on the unshared clock branches, which leaves 350 ps of 709 ps
at SS (Q4). The farthest W1 is group g0's, at x = 55 um with read pins from
y = 58.6 to 95.2 um. W2 stands at x = 170 to 214 um and y = 43 to 58 um, so
the longest W1 to W2 route is about 159 um in x and 52 um in y. We budget
215 um, which leaves 278 ps of slack at SS (Q3). From W2 the farthest W3 is
a column's at the band's west end of the columns, about 140 um away, with
436 ps left. The W1 buses have M6 over the whole row and the band's top,
about 970 tracks for 384 wires (40%) past the third pair (Q9). The bank
addresses run from the apply control (x = 40, y = 30 um) to group g3's
address registers at the north end of its channel (x = 191, y = 139 um),
151 + 109 = 260 um, under the eight-column 282 um. Every hop therefore fits
one cycle at SS with more than 250 ps to spare, with the pipeline and latency
unchanged.

Pins
~~~~

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - position
   * - west
     - ``sec_*``
     - 67
     - M4
     - y = 70 to 138 um, beside BT0 and the ingress
   * - west
     - ``iq_*``
     - 39
     - M4
     - y = 16 to 56 um, beside the apply control
   * - east
     - ``ant_data``, ``ant_first``, ``ant_valid``
     - 130
     - M4
     - y = 2 to 40 um, antenna ``a`` in the ``a``-th quarter from the
       south, ``ant_first`` and ``ant_valid`` at the top
   * - south
     - ``reg_*``, ``clk_fh``, ``clk_reg``, the three resets, ``scan_en``,
       the scan ports of all 16 chains
     - 121
     - M3
     - x = 2 to 72 um, off the M5 strap pairs
   * - south
     - ``clk_core``
     - 1
     - M7
     - x = 104.528 um, track 1 of period 34

A script places the pins from these sides, in port order, on the layer's
tracks. The M5 strap pairs take M3 down to the rails at the south edge, so a
south pin moves to the next free track beside a pair (the first layout's
router met nine M3 shorts with VSS where pins stood under them). The edges
hold these easily: on M4 at 0.048 um the west edge has 2,970 tracks for 106
pins and the east edge's 38 um 792 for 130, and on M3 at 0.036 um the south
pins take one track in 16. The ``clk_core`` pin stands on track 1, whose
period's VSS strap on track 7 lies between it and the reserved bundle, near
the middle of the south edge (Q7). The floorplan check holds every pin side.

Keep-outs, M7 and grid
~~~~~~~~~~~~~~~~~~~~~~

During global placement each pair channel is a fence closed to other
units' cells, and the bus turn under the row is held to 50% of cells. Five
layer registers of the apply control and the expander, which feed every
pair, still end in the first pair's channel, which opens on the west
units, and the floorplan check names them as known exceptions until the
derivative's closure. On M7 the
block keeps off tracks 15 to 32 of every 3.072 um period from the west edge,
69 whole periods and 36 tracks, so every reserved bundle lies whole in the
die. The grid keeps the block's straps and pitches (M5 0.216 um and M6
0.544 um every 2.7 um, M7 0.544 um on tracks 38 and 7 of every period) and
its macro grid over each macro's M4 stripes. The block's cut of M5 straps in
the central channel, where its W1 buses cross between the rows, has no
counterpart here, so every M5 strap stays whole.

Bumps keep the block's 49.152 um grid and offsets, which fall on the straps
for any die width. Within 214.272 x 142.56 um that gives VDD at x = 14.736 +
49.152i (i = 0 to 4) and y = 12.288 + 49.152j (j = 0 to 2), 15 bumps, and
VSS at x = 37.328 + 49.152i (i = 0 to 3) and y = 36.864 + 49.152j (j = 0 to
2), 12 bumps, less the landing points that fall off the north edge. The
derivative draws about 95 mW (nine macros at 2.5 mW and four columns in
place of eight). Against the block's 155 mW on 24 bumps a rail, whose worst
rail dropped 1.04%, that is about 6.3 mW a VDD bump and 7.9 mW a VSS bump,
so we plan about 1.1% on VDD and 1.3% on VSS, well inside 3% (Q5).

Clocks
~~~~~~

``clk_core`` enters on M7 at x = 104.528 um on the south edge. With no macro
over the pin, the root buffer stands in the band at (107.1, 50 um). The
root's loads are split into four quadrants by x and by the row's south edge.
The two row quadrants get trunk buffers at the band's top under the row
(y = 55 um), which feed the pair channels and the west strip, and the two
band quadrants get theirs at y = 25 um. The port registers of ``iq_*`` and
``ant_*`` stand beside their pins, about 110 um either side of the root, and
one balanced tree reaches both within the 35 ps port skew. ``clk_fh`` and
``clk_reg`` enter on the south edge at the west end and feed their small
trees in the west strip and the band's west part.

The SRAM branch is the block's: a buffer beside the root fed from the
port, one row buffer whose net runs along the nine clock pins at the north
end of the row, and a buffer beside each pin. The SRAM clock window follows
from the same paths as in the block (SRAM clock window above). The read
path to W1 and the write path from the pair-channel registers are the
eight-column north row's, with the same wires, so the bounds stand: every
macro leads the mean register arrival by 70 to 155 ps at SS and 40 to 150 ps
at FF. The branch is longer than the block's, from the south edge to the
north end of the row, while the register tree is shallower (a mean
``clk_core`` arrival of 250 ps at SS against the block's 310 ps), so the
lead is read on the derivative's own layout (Q2). Without help the routed
branch led by only 70.7 ps at SS and 33.2 ps at FF at the row's east end.
Two ``BUFx4`` in front of the register tree's root, put in once the tree is
built, delay every register alike, and the routed leads are 124.6 to
148.0 ps at SS and 64.0 to 85.7 ps at FF, with the read hold at SS, which
binds the window from above, keeping 14.7 ps.

Scan and spares
~~~~~~~~~~~~~~~

Sixteen chains as in the block: 14 on ``clk_core``, of 412 or 413 flops,
1,091 on ``clk_fh`` and 95 on ``clk_reg`` (Q6), stitched by location after
global placement, with the scan ports on the south edge. Spare groups follow
release 2.0's rule, so every register lies within 20 um of a group. The
groups stand on a 16 um grid over the west strip and the band, and three
stand up each pair channel: 69 groups of 10 cells (a tie cell and nine
spares), 8 of them with a ``clk_fh`` or ``clk_reg`` flip-flop more, 698 cells
and 86.4 um2 in all.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table:: Expected figures at the first full pass
   :header-rows: 1

   * - figure
     - target (Bowerbird-BFW block implementation specification, Targets)
     - expected
   * - setup at SS
     - met, positive slack
     - +10 ps or more, from the eight-column paths, whose hops keep more
       than 250 ps
   * - hold at FF
     - met
     - met after routed repair
   * - utilization at first placement
     - 60%
     - 59.7%
   * - IR drop per rail
     - 3%
     - about 1.1% (VDD) and 1.3% (VSS)
   * - SLVT share
     - 25% or less
     - about 7%
   * - RE rate
     - 176 M RE/s
     - 176.3 M RE/s, the block's bench
   * - latency
     - 21 cycles
     - 17 cycles


Port repair
-----------

Two defects of release 2.1 at the ports (design review, Port defects of
release 2.1) are mended in the RTL, the model and the interface
specification. The repair adds no feature; ``ID`` moves to 0xBF70_0400 +
``N_ANT`` so that software can tell the repaired block from release 2.1.
Its RTL and model changes are the patches in ``repair/``, which make
applies to the event flags' patched copy (``build/status/src``) in
``build/repair/src``. Release 2.2 of the block and ``bfw_n4`` are built
from that copy.

Cut sections
~~~~~~~~~~~~

A section cut by ``rst_fh_n`` already ends in an abort word that the
fronthaul side appends in the crossing's spare entry. Reading it in stream
order is not enough: a cut section that waits for a slot fills the
decompressor's window and record stages, and its remaining beats and the
abort then sit in the crossing until a slot frees.

* The crossing's read side keeps a register, ``abort_ahead``, that is set
  when, among the words from the read pointer up to the synchronized write
  pointer, the first last beat or abort is an abort. The window is laid over
  two laps of the sixteen entries, so no word is rotated, and a five-level
  tree finds the first section end. Every word it reads is covered by the
  synchronized write pointer, the same qualification as the normal read, and
  sign-off's crossing list names the register beside ``read_word``. The
  register is cleared by the read reset and held clear during the read
  hold. With the output word put in front it tells whether the section at
  the read side is cut (``beat_cut``).
* The decompressor, told that the section it is reading is cut, withdraws
  its header if the expander has not taken it, or pulses ``header_cut`` if
  it has; it clears the window and the three record stages and reads and
  drops the section's beats up to the abort, which it counts in
  ``RESET_COUNT`` as before. A cut section whose header is at the read side
  is dropped unparsed.
* The expander takes the cut section to be the newest one handed over: in
  the preparation stage if that holds a section, otherwise in the walk or in
  the write that the walk left pending (a section is loaded only with the
  write register empty). It clears that stage, drops the pending write and
  blocks take-up and counting in the same cycle. A slot that the section had
  taken stays filling.

The block sees the cut 9 to 22 ns after the pin falls in the directed runs.
The look-ahead reports an abort only when it is the first section end among
the stored words, so where beats of earlier sections are still ahead of the
cut section, the block sees the cut once the decompressor has read them. A
section ahead that writes has been read before its last write, and a
dropped one is drained as soon as its header is processed. A late section
ahead is judged only when the expander takes up its header, after the last
write of the sections ahead of it, and only then does the decompressor
drain it, so the cut is seen after that last write. The interface
specification (Resets) bounds it so: within 30 ns of the pin's fall, or of
the last write of the sections ahead of it if that comes later.

Slot rule
~~~~~~~~~

Take-up no longer takes the slot that the array reads. After the first switch
that slot is the reading slot, which is never free, so nothing changes. Before
it the array reads slot 0, which is then left alone: a section takes slot 1
or waits for the switch. No filling slot is then ever the slot that the array
reads, so a write either goes to a slot that the array does not read or is
suppressed at its switch, and the write hold (a pending write waiting while
the array read the same macro pair of its slot) can never act. It is removed
with the expander's read inputs. Sections for a second symbol sent before the
first switch now wait for it, holding the stream; the regenerated cases send
them later.

Cost
~~~~

At four columns synthesis gives 29,452 cells and 6,969 registers, against
29,291 and 6,966 before: the look-ahead register, the decompressor's
``section_header`` and ``header_cut``, and about 160 cells of logic. At
eight columns it gives 52,439 cells and 11,373 registers, against release
2.0's 51,966 and 11,366 (the four flag registers are new there too). The
look-ahead's path from the core registers reaches 550 ps of the 709 ps
period in synthesis's timing without wires, and its path from the crossing's
storage lies within the crossings' 709 ps bound.

Release 2.2
~~~~~~~~~~~

Release 2.2 is the eight-column block on the repaired sources. An ECO on
release 2.1's routed database would have to add the look-ahead's
comparison tree, a register and the decompressor's and expander's new
terms, and remove the expander's read inputs, with the 1,169 spare cells that
release 2.1 left (127 of them flip-flops); release 2.1's
limits (no cell changed, at most 150 rerouted nets) could not hold, and the
spares' places are fixed far from the crossing. Release 2.2 is therefore a
new run of release 2.0's flow from the repaired sources: the same outline,
macro places, pins (release 1.3's table), reserved M7 tracks, power grid,
120 spare groups and settings, with the event flags now synthesized like
any register. It is held to release 2.0's targets (Release 2.0, Targets),
with release 2.1's: setup at SS with the reserved-track coupling counted
twice at least +10 ps. Its hand-off LEF must match release 1.3's pin table,
so that a top built on release 2.1 takes it unchanged.

Each bit of the expander's write data feeds a register in each pair
channel of its row, level with the macros' write-data pins, so the bus
crosses the macros on M6, the only horizontal layer over them. Between
those pins and the die's edge M6 is filled by the write-data and address
buses, and where the placer put a half's write-data registers at the die's
edge, the bus crossed the beam-table macro there too and overflowed the
global route. A fence beside the macros' west edge keeps each half of those
registers level with the macros' read-data end, from the central channel
48 um into its row, where M6 is free (``runs/release-2.2.rst``).

The repair adds about 78 um2 of cells, against release 2.0's area goal,
which had 77 um2 to spare. The ECO's power recovery sizes the logic down in
two passes: a pass in name order meets a driver before some of its loads
are sized down, and the second finds those drivers.
