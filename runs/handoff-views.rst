Hand-off views
==============

Runs: first ``make -f Makefile -f scripts/handoff.mk handoff`` on the
routed layout of commit 07eab17, which the tables below come from. Then
``make handoff`` on the layout of release 1.0 (built at 89053ba, signed off
at b551c9a): every view was written and read back again, the top test
routed with 0 violations, and the model agreed with the flat block within
4.65 ps at SS (``scan_out[10]`` setup) and 4.42 ps at FF (``scan_out[9]``
setup) over 958 port checks a corner, none over 10 ps. A second run with
nothing changed takes 0.5 s, every step up to date.

The views are written from ``build/layout`` into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
   * - GDS
     - ``bfw.gds``
     - copy of the merged, filled ``final.gds``
   * - LEF
     - ``bfw.lef``
     - the router's abstract of ``final.def``, with our own obstructions
   * - Liberty
     - ``bfw_ss.lib``, ``bfw_tt.lib``, ``bfw_ff.lib``
     - ``write_timing_model`` in mode ``func``, one session a corner
   * - netlist
     - ``bfw.v``, ``bfw_nophys.v``
     - copy of ``final.v`` (taps in), and one without fill and taps
   * - SPEF
     - ``bfw_ss.spef``, ``bfw_tt.spef``, ``bfw_ff.spef``
     - one extraction with the kit's rules
   * - SDC
     - ``bfw_func.sdc``, ``bfw_shift.sdc``
     - the project's SDCs with the port budgets counted from the clock ports

The kit has a single set of extraction rules, so the three SPEF files are
the same extraction under three names. The via resistances come from the
platform's RC script, as in sign-off.

The project's SDCs count port budgets from a register chosen by the
sign-off helper, which an integrator does not have. The stand-alone SDCs
replace that with the mean clock arrival at each corner, measured on the
routed layout with the project SDC loaded, and add it to each budget. For
example ``iq_data`` gets ``-max`` 320 ps plus 338.7 ps at SS, and
``ant_data`` gets ``-max`` 355 ps less 338.7 ps. The reader sets
``bfw_corner`` to SS, TT or FF before ``read_sdc``, and the file stops with
an error if it is not set.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 338.7
     - 255.5
     - 209.2
   * - ``clk_fh``
     - 195.3
     - 145.2
     - 117.0
   * - ``clk_reg``
     - 59.7
     - 44.4
     - 35.7

The LEF keeps the 488 pins as placed, with VDD and VSS on the 0.544 um M7
straps. M1 to M6 are obstructed over the whole block, less a notch of one
spacing around each pin. On M7 everything is obstructed except the straps,
the ``clk_core`` pin and one band a period, from 0.992 to 2.048 um into
each of the 96 whole periods, which is tracks 16 to 31 with room for a
wire on each. This follows the integration notes, Hand-off views, so that
the chip's router cannot use tracks 15 and 32 or the block's own signal
tracks. The bands are listed in a comment at the top of the file. Each
obstruction counts as least-width metal (``DESIGNRULEWIDTH``), because the
wide-metal spacing of 0.072 um would otherwise close tracks 16 and 31 and
the pin notches. The script fails if any M7 shape of the GDS lies in a band.

Reading the views back
----------------------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - LEF and ``bfw_ss.lib``
     - the router, in a small top that places the block at (9.216, 10.8) um,
       routes ``clk_core``, ``iq_data[0]`` and ``ant_data[0]`` to top ports
       and a net between a buffer south and one north of the block
     - 0 routing violations. The crossing net runs on M7 track 2327, track
       23 of its period. Timing through the model reports in the top.
   * - Liberty, each corner compared
     - OpenSTA, the block's model in a wrapper with the stand-alone SDC
     - SS and FF within 2.5 ps of the flat block (below)
   * - ``bfw.v``, ``bfw_ss.spef``, both SDCs
     - OpenSTA: ``read_verilog``, ``link_design``, ``read_spef``,
       ``read_sdc``, ``report_checks``
     - ``func`` at SS: worst setup 50.9 ps, hold 43.9 ps. ``shift``: setup
       6,231.9 ps, hold 43.9 ps. 194 drivers are unannotated, each on a net
       with no load and so no wire.
   * - GDS
     - KLayout, in the LEF script's check of the open M7 bands
     - no M7 shape in any band

Model against the flat block
----------------------------

Both sides use ``bfw_func.sdc``. The flat block is timed in the router,
which wrote the models, and the model in OpenSTA. Every data port is
compared, worst setup and worst hold, 958 checks a corner. The three reset
pins are left out, because their bound of one period ignores clock latency
and no Liberty arc can hold that.

.. list-table:: Port slacks (ps), flat block and Liberty model
   :header-rows: 1

   * - port
     - check
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``iq_data[0]``
     - setup
     - 138.43
     - 138.66
     - 242.73
     - 242.87
   * - ``iq_data[0]``
     - hold
     - 106.76
     - 106.47
     - 58.25
     - 58.04
   * - ``sec_tdata[0]``
     - hold
     - 55.80
     - 53.94
     - 24.25
     - 22.30
   * - ``reg_wdata[0]``
     - hold
     - 42.03
     - 41.56
     - 13.56
     - 13.14
   * - ``ant_data[0]``
     - setup (clock to output)
     - 124.69
     - 124.04
     - 226.37
     - 225.98
   * - ``ant_data[0]``
     - hold (clock to output)
     - 113.07
     - 112.91
     - 54.05
     - 53.87
   * - ``iq_ready``
     - setup
     - 160.66
     - 160.09
     - 261.84
     - 261.49
   * - ``sec_tready``
     - setup
     - 989.24
     - 986.97
     - 1,166.10
     - 1,163.85
   * - every data port
     - largest difference
     - 2.50 (``sec_tvalid`` hold)
     -
     - 2.33 (``scan_out[14]`` setup)
     -

The first comparison failed on every output by about 24 ps, optimistic for
both setup and hold. The clock-to-output arcs of the model are nominal,
while its setup and hold arcs carry the 5% derates, and we had taken the
derate off the model instance. With the SDC's derate left on the model, as
a top would have it, the outputs agree. The Liberty header says so.

The comparison fails above 10 ps. To see it fail, we added 20 ps to the
setup table of ``iq_data[0]`` in a copy of ``bfw_ss.lib``. It reported
``iq_data[0] max: flat 138.43, model 118.66 ps`` and exited 1. The other
checks were also seen to fail on bad input. The top test with the router's
raw abstract, which obstructs all of M7, stopped in global routing with
congestion and exited 1. The LEF script with tracks 5 to 32 kept free
found 727 M7 shapes in the bands and exited 1. The SDC script stopped on a
delay it could not convert.

Open and unchecked
------------------

- The hand-off SPEF and Liberty come from the router's extraction, which
  gives about 9% more net capacitance than sign-off's (104.3 against
  96.0 pF), so the views are a little slower than sign-off's figures. The
  hand-off now extracts with the kit's rules cut to M1 to M7, as sign-off
  does. On the release layout the gap stays at 8% (105.6 against 97.8 pF),
  so it lies in the extractors, not the rules.
- The flat block in OpenSTA differs from the router by up to 15.3 ps on
  hold of the ``reg_*`` inputs at SS (``reg_addr[1]``). The cell arc of one
  ``AO32x1`` on those paths is timed differently. The router's side is the
  more pessimistic, and it is the one the model follows.
- Against the project SDC, the stand-alone one moves port slacks by up to
  24 ps, the distance between the helper's register and the mean arrival.
  Mended after this record: the budgets now count from that register's
  early and late arrival (``handoff-port-timing.rst``).
- The TT view was read and timed in OpenSTA but not compared, and
  ``shift`` has no Liberty view.
- The top test reaches three block pins. The other 485 pins were checked
  only by their notches in the obstructions.
- No port arc passes through an SRAM macro, so no arc is marked as an
  estimate. The header says that paths through the macros stay inside the
  block.
