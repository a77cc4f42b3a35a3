Bowerbird-BFW interface specification
=====================================

Bowerbird-BFW takes O-RAN C-plane sections on a fronthaul stream, expands
them into per-bundle weight vectors held in double-buffered SRAM banks, and
multiplies every downlink layer sample by its bundle's weights, summing the
layers into one complex sample per antenna. This document defines what is
seen at the ports and registers. It is the reference for the model, the
testbench and the RTL.

Numbers are decimal unless written as ``0x``. Samples and weights are 16-bit
two's complement, packed as 32-bit words with I in bits 15:0 and Q in bits
31:16. ``N_ANT`` is the number of antenna columns (4 to 8). The block
``bfw`` has eight. Its four-column derivative ``bfw_n4`` is the same design
with ``N_ANT`` of 4 and the same ports, except that ``ant_data`` is 128 bits
wide and carries antennas 0 to 3. Antenna ``a`` of a weight vector or of
``ant_data`` occupies bits ``32a+31`` to ``32a``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - ``clk_fh``
     - in
     - 1
     -
     - fronthaul clock, 390.625 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_core_n``, ``rst_fh_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets of the three domains
   * - ``sec_tdata``
     - in
     - 64
     - ``clk_fh``
     - section beat
   * - ``sec_tlast``
     - in
     - 1
     - ``clk_fh``
     - last beat of a section
   * - ``sec_tvalid``
     - in
     - 1
     - ``clk_fh``
     - beat offered
   * - ``sec_tready``
     - out
     - 1
     - ``clk_fh``
     - beat accepted when high with ``sec_tvalid``
   * - ``iq_data``
     - in
     - 32
     - ``clk_core``
     - one layer sample of one resource element (RE)
   * - ``iq_first``
     - in
     - 1
     - ``clk_core``
     - first transfer of a symbol
   * - ``iq_symbol``
     - in
     - 4
     - ``clk_core``
     - symbol number 0 to 13, valid with ``iq_first``
   * - ``iq_valid``
     - in
     - 1
     - ``clk_core``
     - transfer offered
   * - ``iq_ready``
     - out
     - 1
     - ``clk_core``
     - transfer accepted when high with ``iq_valid``
   * - ``ant_data``
     - out
     - ``32*N_ANT``
     - ``clk_core``
     - one complex sample per antenna
   * - ``ant_first``
     - out
     - 1
     - ``clk_core``
     - first RE of a symbol, with ``ant_valid``
   * - ``ant_valid``
     - out
     - 1
     - ``clk_core``
     - ``ant_data`` holds an RE this cycle
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - scan chain outputs

The three clocks are mutually asynchronous, and each runs at the frequency
given above; the times below (the reset length, the section rate) rest on
them. Every input is sampled, and every output launched, on the rising edge
of its clock.

Layer IQ stream
---------------

Each RE of a symbol arrives as ``LAYERS`` transfers, layer 0 first, one
layer per transfer. REs follow in subcarrier order from PRB 0, twelve to a
PRB, ``NUM_PRB`` PRBs to a symbol. ``iq_first`` is high on the layer-0
transfer of the first RE of a symbol, and ``iq_symbol`` names the symbol on
that transfer. ``iq_symbol`` is ignored on other transfers.

``iq_ready`` is high except while the core domain is in reset (see Resets),
so a source that keeps ``iq_valid`` high delivers one transfer per cycle.
Gaps are allowed anywhere, and a gap delays the output but changes no result.

The position counters (layer, subcarrier, PRB, bundle) restart at every
``iq_first``. An RE that is cut short by an ``iq_first`` produces no output.
REs past the end of the band (PRB ``NUM_PRB`` and beyond, before the next
``iq_first``) are computed with the weights of the band's last bundle.

``LAYERS``, ``NUM_PRB``, ``BUNDLE_PRB``, ``OUT_SHIFT`` and, from release 1.3,
``ANT_MUTE`` are sampled by the IQ path at each ``iq_first``, so a register
write takes effect on the IQ stream at the next symbol, and every RE of a
symbol uses one value of each. Before the first ``iq_first`` after
``rst_core_n`` the reset values apply.

After ``rst_core_n`` the IQ path discards every transfer up to the first
``iq_first``.

Antenna stream
--------------

For each complete RE the block sends one cycle with ``ant_valid`` high.
``ant_first`` is high on the first RE of a symbol. ``ant_valid`` and
``ant_first`` are low in every other cycle, and ``ant_data`` is then
undefined. The stream has no backpressure.

For antenna ``a``, with layer samples ``s[l]`` and the weights ``w[l][a]``
of the RE's bundle in the slot being read, the block computes

.. code-block:: text

   accI = sum over l < LAYERS of ( sI[l]*wI[l][a] - sQ[l]*wQ[l][a] )
   accQ = sum over l < LAYERS of ( sI[l]*wQ[l][a] + sQ[l]*wI[l][a] )

exactly, in 36-bit two's complement, and sends each of ``accI`` and ``accQ``
as ``sat16((acc + round) >>> OUT_SHIFT)``, where ``round`` is
``2^(OUT_SHIFT-1)`` for ``OUT_SHIFT`` above 0 and 0 otherwise, ``>>>`` is an
arithmetic shift, and ``sat16`` limits to -32768 and 32767. With a weight of
0x4000 on one layer, zero weights on the others and ``OUT_SHIFT`` of 14, an
antenna sample equals that layer's sample.

Latency is counted from the clock edge that accepts an RE's layer-0
transfer to the edge at which ``ant_valid`` goes high for it. Without gaps it
is exactly ``9 + LAYERS`` cycles (17 at eight layers), within the
specification's bound of 21. A gap between the RE's own transfers adds its
length, and ``ant_valid`` rises 10 cycles after the edge that accepts the
RE's last layer.

From release 1.3 antennas can be muted through ``ANT_MUTE``. When the
symbol of an RE was sampled with bit ``a`` set, antenna ``a``'s 32 bits of
``ant_data`` (I and Q) are exactly 0 in that RE's ``ant_valid`` cycle.
``ant_valid``, ``ant_first``, the latency and the other antennas are the
same as without the mute. For example, with ``ANT_MUTE`` at 0x81 antennas 0
and 7 send zeros and antennas 1 to 6 their usual samples. At four columns
the same write mutes antenna 0 alone.

Sections
--------

Sections arrive on the AXI4-Stream port, one section to a packet, and
``sec_tlast`` marks its last beat. A section starts with one header beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - values
   * - 63:60
     - ``symbol``
     - 0 to 13
   * - 59:57
     - ``layer``
     - 0 to 7
   * - 56
     - ``type``
     - 0 beam ID, 1 weights
   * - 55:47
     - ``startPrb``
     - first PRB of the range
   * - 46:38
     - ``numPrb``
     - number of PRBs, 1 or more
   * - 37:34
     - ``iqWidth``
     - mantissa width: 0 means 16, 8 to 15 as written (weights only)
   * - 33:26
     - ``beamId``
     - beam table entry (beam ID only)
   * - 25:0
     -
     - reserved, ignored

A beam-ID section is the header beat alone, with ``sec_tlast`` set. Beats
that follow a beam-ID header up to ``sec_tlast`` are discarded, and the
section is still applied.

A weight section carries one record for each bundle that its PRB range
touches, in bundle order. The records form one bit stream that starts at bit
63 of the first beat after the header and runs towards bit 0 and on into the
next beat. Each field is written most significant bit first. A record is a
4-bit exponent ``e`` followed by 16 mantissas of ``iqWidth`` bits in the
order I0, Q0, I1, Q1 up to I7, Q7, so it is ``4 + 16*iqWidth`` bits long. The
last beat is padded with zeros and carries ``sec_tlast``. Each mantissa
``m`` becomes the weight ``sat16(m * 2^e)``, with ``m`` taken as signed. A
record is always longer than the padding, so the number of records in a
section is the number of whole records in its payload. For example, three
records at ``iqWidth`` 9 are 3 x 148 = 444 bits, which is 7 payload beats
with 4 bits of padding, and the section is 8 beats long.

Every record and beam entry carries eight antennas, whatever ``N_ANT`` is.
Antennas at and above ``N_ANT`` are decoded with the rest and are not used,
so at four columns antennas 4 to 7 of a record never reach ``ant_data``.

Bundles and ranges
------------------

PRB ``p`` lies in bundle ``floor(p / BUNDLE_PRB)``. A section applies to the
PRBs from ``startPrb`` to ``end = min(startPrb + numPrb - 1, NUM_PRB - 1)``,
that is, to bundles ``floor(startPrb / BUNDLE_PRB)`` to
``floor(end / BUNDLE_PRB)``. A beam-ID section writes its beam's eight
weights into each of these bundles. A weight section writes its k-th record
into the k-th of them. Records past the last bundle are ignored, and bundles
past the last record keep their contents. ``LAYERS``, ``NUM_PRB`` and
``BUNDLE_PRB`` are sampled when the section's header is processed, for these
rules and the drop rules below (not the IQ path's copies of its last
``iq_first``). Headers are processed in stream order as the block takes them
in, which can be while sections ahead still wait for a slot or write, so a
write to ``LAYERS`` or ``BAND`` while sections are in the block may apply to
them either way.

A section is dropped, and ``DROP_COUNT`` counts it, when its ``symbol`` is
above 13, its ``startPrb`` is ``NUM_PRB`` or more, its ``numPrb`` is 0, its
``layer`` is ``LAYERS`` or more, or it is a weight section whose
``iqWidth`` is 1 to 7. ``DROP_COUNT`` counts it when its header is
processed. A dropped section is drained up to its ``sec_tlast`` and writes
nothing. These rules are applied before the slot rules below, so a dropped
section is never late, never waits and takes no slot.

Symbol slots
------------

The weight banks hold two symbol slots. Each slot has a state (free,
filling or reading) and a symbol tag. After ``rst_core_n`` both slots are
free, no symbol is current, and the array reads slot 0.

Let ``cur`` be the symbol of the last ``iq_first``, and for a symbol ``y``
let ``ahead(y) = (y - cur) mod 14``. A section for symbol ``y`` is early
enough when no symbol is current yet, or when ``ahead(y)`` is 1 to 7.
Otherwise it is late. Lateness is judged when the section's header reaches
the expander, and again in every cycle that the section waits.

When the expander takes up a section for symbol ``y``:

1. If it is late, it is dropped, drained to its ``sec_tlast`` and counted
   in ``LATE_COUNT``.
2. Otherwise, if a slot is filling with tag ``y``, the section writes it.
3. Otherwise, if a slot other than the one that the array reads is free,
   the section takes it: the slot becomes filling with tag ``y``.
4. Otherwise the section waits, holding back the stream, until one of the
   three cases above applies.

At each ``iq_first`` for symbol ``y``, in this order:

1. If a filling slot has tag ``y``, it becomes the reading slot and the
   reading slot, if there is one, becomes free. Otherwise the array keeps
   reading its current slot and ``MISSING_COUNT`` counts the symbol.
2. ``cur`` becomes ``y``.
3. Any other filling slot whose tag is now late is freed, and counted in
   ``LATE_COUNT``. This clears weights sent for a symbol whose IQ never came.
   A section still writing a slot that this step frees finishes its writes
   into it and is not counted again.

If a section is still writing its slot when that slot becomes the reading
slot, the rest of its writes are suppressed (the array's reads always win),
the rest of the section is drained, and ``LATE_COUNT`` counts it once.

A section's lead over the IQ stream is therefore at most one slot. Two
sections that cover one bundle of one layer and symbol leave the weights of
the later one. A bundle that no section of a symbol covers keeps whatever its
slot held last, from any earlier symbol.

An ``iq_symbol`` above 13 matches no slot: the array keeps its slot,
``MISSING_COUNT`` counts it, and ``cur`` is unchanged. It still starts a
symbol, so the position counters restart and the configuration is sampled.

Until the first ``iq_first`` that finds its slot after ``rst_core_n``, the
array reads slot 0 whatever its state, and no section takes slot 0: a
section that needs a slot takes slot 1 if it is free and otherwise waits
for a switch. So no write meets the array's reads, and the antenna samples
of that time use what slot 0 held before the reset.

Section rate
------------

With the IQ stream back to back, the sections of symbol ``n + 1`` are
written while symbol ``n`` is read. Each section occupies the expander for
the longer of its beats at 2.56 ns each and its written bundles at 0.709 ns
each. The sections of one symbol must together take at least 100 ns less
than the symbol's IQ time, ``NUM_PRB * 12 * LAYERS * 0.709`` ns, or the
last ones arrive late. The bound counts every beat, header and padding
included. Unless it waits for a slot, a section has made its last write at
most 100 ns plus its expander time after the later of the edge that accepts
its last beat and the previous section's last write.

For example, at ``NUM_PRB`` 50, ``BUNDLE_PRB`` 1 and eight layers, the IQ
time is 3,403 ns. At ``iqWidth`` 13 each layer's section is 1 + 166 beats
and eight of them take 3,420 ns, which is outside the bound. At ``iqWidth``
12 they are 1 + 154 beats and take 3,174 ns, which is inside it. In real
time a symbol lasts 35.7 us and the bound does not arise.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` high. It then
lowers ``reg_req`` for at least one cycle before its next request.
``reg_ack`` is high for exactly one cycle per request, and ``reg_rdata``
holds the read data in that cycle (0 for a write). Outside resets
``reg_ack`` comes at most ten ``clk_reg`` cycles after the edge that raises
``reg_req``, which a host can take as its time-out. The block takes five or
six, and accesses to the beam window a few core cycles more.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - read
     - 0xBF70_0400 + ``N_ANT`` from release 2.2 (0xBF70_0404 in ``bfw_n4``),
       0xBF70_0300 + ``N_ANT`` from release 2.1, 0xBF70_0200 + ``N_ANT`` from
       release 1.3, 0xBF70_0100 + ``N_ANT`` before
     - block identifier, version and ``N_ANT``
   * - 0x0001
     - ``LAYERS``
     - read, write
     - 8
     - bits 3:0, layers per RE, 1 to 8
   * - 0x0002
     - ``BAND``
     - read, write
     - 0x0003_0111
     - ``NUM_PRB`` in bits 8:0 (1 to 273), ``BUNDLE_PRB`` in bits 20:16 (1 to 16)
   * - 0x0003
     - ``OUT_SHIFT``
     - read, write
     - 15
     - bits 4:0, output shift
   * - 0x0004
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0: a configuration write was refused; from release 2.1, bits 4:1:
       sticky event flags (see Event flags)
   * - 0x0005
     - ``ANT_MUTE``
     - read, write
     - 0
     - from release 1.3, bit ``a`` mutes antenna ``a``, bits ``N_ANT-1`` to 0
   * - 0x0008
     - ``LATE_COUNT``
     - read, write clears
     - 0
     - late sections and freed slots, 16 bits, saturating
   * - 0x0009
     - ``MISSING_COUNT``
     - read, write clears
     - 0
     - symbols started without their weights, 16 bits, saturating
   * - 0x000A
     - ``DROP_COUNT``
     - read, write clears
     - 0
     - sections dropped by the rules of Bundles and ranges, 16 bits, saturating
   * - 0x000B
     - ``RESET_COUNT``
     - read, write clears
     - 0
     - sections cut short by a reset of the fronthaul domain, 16 bits, saturating
   * - 0x1000 to 0x17FF
     - ``BEAM``
     - read, write
     - kept
     - beam ``b``, antenna ``a`` at 0x1000 + 8b + a, one complex weight
       (antennas 4 to 7 read 0 at four columns)

Unused bits read as 0 and a write ignores them, and the refusal rules
below judge the fields alone, so a write of 0xFFFF_FFF3 to ``LAYERS`` sets
3. Other addresses read as 0 and ignore writes, and are acknowledged like
any other.

A write to ``LAYERS`` outside 1 to 8, or to ``BAND`` with ``NUM_PRB`` outside
1 to 273, ``BUNDLE_PRB`` outside 1 to 16 or more than 128 bundles
(``ceil(NUM_PRB / BUNDLE_PRB)``), is refused: the register keeps its value
and ``STATUS`` bit 0 is set. ``OUT_SHIFT`` and ``ANT_MUTE`` take any value,
and the bits of ``ANT_MUTE`` at and above ``N_ANT`` read as 0. At four
columns bits 3 to 0 mute antennas 3 to 0, and bits 7 to 4 are dropped by
the write, read as 0 and mute nothing. Software can tell from the version in
``ID`` whether ``ANT_MUTE`` is present.

A counter that is written and counts in the same cycle reads 0 afterwards.

Event flags
~~~~~~~~~~~

From release 2.1, ``STATUS`` bits 1 to 4 are sticky flags of the four
counted events, so that software can learn that something went wrong
without reading and clearing the counters.

.. list-table:: Event flags
   :header-rows: 1

   * - bit
     - set by
   * - 1
     - every event that ``LATE_COUNT`` counts
   * - 2
     - every event that ``MISSING_COUNT`` counts
   * - 3
     - every event that ``DROP_COUNT`` counts
   * - 4
     - every event that ``RESET_COUNT`` counts

A flag is set by each such event, also by one that its counter cannot count
because the counter is saturated at 0xFFFF or is cleared by a write in the
same core cycle. Writing 1 to a flag clears it and writing 0 leaves it, so a
write of 0x02 clears bit 1 alone. An event in the same core cycle as the
clear leaves the flag set, so no event is lost. Bit 0 keeps its meaning.

The flags are registers of the core domain. A read of ``STATUS`` returns
the flags as they stood at the start of the core cycle in which the read is
taken, so an event in that cycle shows in the next read. A write and a read
of ``STATUS`` never meet, because the register port takes one access at a
time. Software tells from ``ID`` (0xBF70_0300 + ``N_ANT`` or above) that the
flags are present.

The beam table is kept in SRAM and is not cleared by any reset. A beam
window write is a read-modify-write of one half of the beam's entry. A beam
that a section reads while the host writes it gives the section either the
whole old entry or the entry with the new weight. The order is free.

Each half of the table holds four antennas in a macro of its own, and with
``N_ANT`` of 4 only the half of antennas 0 to 3 is built. A window access to
antennas 4 to 7 (address bit 2 set) is then completed without a macro
access: a read returns 0, a write is acknowledged and changes nothing, and
neither waits for the expander. So at four columns a beam section always
takes zero weights for antennas 4 to 7, which are not used. With ``N_ANT``
of 5 to 7 both halves are built, and antennas ``N_ANT`` to 7 keep what is
written and read it back, although no column uses them.

Resets
------

Each domain has its own active-low reset. A reset pin may be asserted at
any time, and must stay low for at least 200 ns with all three clocks
running. Every port that a reset holds (below) is low within 60 ns of its
pin's fall. The block leaves reset within 200 ns of the pin's release, and
the held ports resume by then; ``sec_tready`` is then subject only
to the backpressure of sections that the block holds (a section waiting for
a slot, or a full queue).

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports held
   * - ``rst_core_n``
     - registers and counters (``ANT_MUTE`` among them from release 1.3, the
       ``STATUS`` event flags from release 2.1),
       slot states, the IQ and antenna pipelines, the
       section in the expander, the core side of both crossings
     - SRAM contents
     - ``iq_ready``, ``sec_tready`` and ``reg_ack`` low
   * - ``rst_fh_n``
     - the fronthaul side of the section crossing and the section in flight
     - everything in the core domain, ``ANT_MUTE`` and the event flags
       included (a section that it cuts short sets ``STATUS`` bit 4)
     - ``sec_tready`` low
   * - ``rst_reg_n``
     - the register side of the register crossing and the access in flight
     - everything in the core domain, ``ANT_MUTE`` and the event flags
       included
     - ``reg_ack`` low

No port accepts a transfer while the logic behind it is in reset. The two
sides of each crossing enter and leave reset together: a side that is reset
first stops its far side from accepting, and both resume only when both
resets have been released.

The fronthaul source shares ``rst_fh_n``, so after ``rst_fh_n`` the first
beat is a header. The section that was in flight is dropped and counted in
``RESET_COUNT`` (from release 2.1 it also sets ``STATUS`` bit 4); weights
it had written stay. The block sees the cut, and counts it, within 30 ns of
the pin's fall, or of the last write of the sections ahead of it if that
comes later. From then on the cut section makes no further write, takes no
slot that it has not taken and holds nothing back, whether it was writing,
waiting for a slot or queued behind other sections; a slot that it had
taken stays filling with its tag. A ``DROP_COUNT`` or ``LATE_COUNT`` that
its header got before stands, and no other counter counts it. Whole
sections accepted before the reset and not yet written are kept and
applied, and are not counted.

After ``rst_core_n`` alone the source may be in mid-section, so the block
discards beats up to and including the next ``sec_tlast`` unless the last
beat it accepted before the reset was a ``sec_tlast``. Sections already accepted and not yet written are lost.

The register host shares ``rst_reg_n`` and keeps ``reg_req`` low while it is
asserted, so a request held when the reset ends is a new one. A register
access in flight at ``rst_reg_n`` is abandoned. A write in it takes effect
once or not at all, and the host sees no ``reg_ack`` for it.

A register access that is in flight when ``rst_core_n`` falls ends in one of
two ways, and the order is free. If the core completed it before it saw the
reset, ``reg_ack`` can still arrive up to 60 ns after the pin falls, and a
register write in it is then undone by the reset, while a beam window write
has reached the SRAM before its ``reg_ack`` and stays there. Otherwise it is
completed after the core leaves reset: the host, which still holds ``reg_req``, receives its
``reg_ack`` then, and a write is applied after the reset values. A request
raised while ``rst_core_n`` is low always ends the second way.

IQ transfers offered while ``rst_core_n`` is low are refused. Transfers
accepted before the core enters reset may or may not produce output, and no
RE that was in the pipeline is sent after the reset.

Scan
----

``scan_en`` high selects shift. In functional mode it must be 0. There are
16 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 13 on ``clk_core``,
chain 14 on ``clk_fh`` and chain 15 on ``clk_reg``. Every flip-flop of the
function is on a chain, and every clock gate is open while ``scan_en`` is
high. From release 2.0 the layout also holds 131 spare flip-flops, which
serve no function, have their inputs tied low and are on no chain. The
``STATUS`` event flags are on chains 0 to 13 like any ``clk_core``
flip-flop (release 2.1 built them from four of the spares, which its
integration notes describe).
In shift mode
all three clocks run at 100 MHz and the resets are held inactive.
