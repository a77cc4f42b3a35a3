Flow extraction against sign-off's
==================================

After routing, the flow extracts the bfw block in the eco and finish stages
and in the hand-off views, and times the SPEF at SS and FF in one session of
the router. Sign-off extracts the final layout on its own with OpenROAD's
extractor, the same M1 to M7 rules (``rcx_patterns_m7.rules``) and the same
cut resistances, and times each corner in a session of its own. On the
release 1.0 layout the two extractions differed by 8%, and the flow read hold
at FF up to 9 ps higher than sign-off. This record explains the difference
and moves the flow onto sign-off's extractor.

Runs: on the working tree at 8ac4664, with the release 1.0 layout
(``final.def``, ``10_eco.odb``, ``9_route.odb``) and sign-off's record of it.
The flow's stages ran on copies of the layout in scratch folders, and the
slack of every endpoint came from ``scripts/correlate_slacks.tcl`` (the finish
stage's timing session) and sign-off's own per-endpoint slacks of the record.
``scripts/correlate_spef.py`` compares two SPEF files net by net and
``scripts/correlate_endpoints.py`` compares slacks at sign-off's worst
endpoints.

Cause
-----

Our extraction and sign-off's read the same wires. The router's extractor
simply prices them differently, in two ways.

- Wide clock trunks. The 65 nets under the ``clock_trunk`` rule run on M5 at
  0.12 um and on M6 at 0.16 um, five times the least width. The rules file
  has tables for the least width only. The router scales the wire with its
  width and gives these nets 1.61 times sign-off's capacitance and 0.59 times
  its resistance (622 against 387 fF, 38.6 against 65.1 kohm).
- Every other net. The router gives 7.6% more capacitance, 23% more on nets
  under 1 um and 5% more on nets over 100 um. It grounds far more of the
  coupling (121,000 coupled pairs against 1,016,000), which does not change
  the total, and counts more ground capacitance from the layers above and
  below. The total follows the depth of layers that the router looks through
  (``-context_depth``): at 1 it matches sign-off's total, at 0 it is 13% low,
  and at the default of 5 it is 8% high.

Neither the fill, the rules, nor the cut resistances cause it. The
extraction of ``10_eco.odb``, without fill, gives the same 105.61 pF as
``final.odb`` with fill. ``-coupling_threshold 0.1``, which is sign-off's
value, changes nothing, and ``-lef_res`` changes only the resistance.
OpenROAD's extractor run by our own script on ``final.def`` gives sign-off's
SPEF byte for byte below its header.

The hold difference is all extraction. Timed in the finish stage's session on
sign-off's SPEF, the flow reads hold at FF within +0.04 ps of sign-off at each
of sign-off's 100 worst hold endpoints. The flow already reads the SPEF for
each corner, and derates and clock uncertainty (8 ps) come from the same
constraints. The port budgets' reference register matters for port paths only.
Two of the 100 endpoints are reached from ports (``reg_addr[5]`` and
``reg_wdata[3]``), and the flow reads them 0.1 to 0.2 ps below sign-off. At
sign-off's worst endpoint the launch and capture clocks part after
``clkbuf_1_1__f_clk_core_trunk_east_south9968``. The launch branch drives the
trunk net ``clknet_3_1__f_clk_core_trunk_east_south9968``, which the router
gave 31.3 fF against sign-off's 17.9 fF. Its buffer took 19.0 ps against 13.4
ps, and the launch branch as a whole came 7.2 ps later.

.. list-table:: Hold at FF at ``g_column[7].u_column.m2_last_layer$_DFF_P_/SI`` (ps)
   :header-rows: 1

   * - part of the path
     - sign-off
     - flow, router's extraction
   * - launch branch, from the parting buffer to the register's clock pin
     - 69.2
     - 76.4
   * - clock to output and wire
     - 37.6
     - 38.2
   * - capture branch
     - 86.4
     - 85.2
   * - slack (uncertainty 8.0, hold time 7.5)
     - +4.85
     - +13.85

Note that +9.7 ps, quoted earlier as the flow's figure at this endpoint, is
the flow's worst hold slack on ``clk_core``, which it read at
``g_column[1].u_column.w3_first_layer``.

Fix
---

The eco and finish stages and the hand-off extraction now run OpenROAD's
extractor in a child process on the stage's DEF
(``flow/extract.tcl``), with the platform's rules and cut
resistances, as sign-off does. The router then reads the SPEF for each
corner as before. A failed extraction stops the stage, which was seen by
giving the finish stage ``OPENROAD=false`` (exit status 1, no SPEF) and the
script a missing DEF (exit status 1). The extraction takes 28 s and 0.7 GB
with 4 threads, against about 1 s in the router, so the eco stage takes
about a minute longer and the finish stage half a minute. No command of the
router's own is needed.

The router's own options cannot close the gap. The best of them,
``-context_depth 1 -cc_model 2``, matches the total within 1%, but leaves the
clock trunks at 1.48 times sign-off's and hold 7.8 ps high.

.. list-table:: Extraction of the release layout
   :header-rows: 1

   * - figure
     - sign-off
     - router, as it was
     - router, ``-context_depth 1 -cc_model 2``
     - flow now
   * - total capacitance (pF)
     - 97.84
     - 105.61
     - 96.74
     - 97.84
   * - ground / coupling (pF)
     - 51.70 / 46.14
     - 73.23 / 32.38
     - 65.18 / 31.57
     - 51.70 / 46.14
   * - clock trunk nets (pF)
     - 0.387
     - 0.622
     - 0.573
     - 0.387
   * - resistance (Mohm)
     - 24.71
     - 24.29
     - 24.29
     - 24.71
   * - per-net capacitance against sign-off, median (10% to 90%)
     - 1
     - 1.133 (1.054 to 1.358)
     - 1.013 (0.917 to 1.171)
     - 1
   * - hold at FF, largest flow minus sign-off over the 100 endpoints (ps)
     - 0
     - +9.00
     - +7.83
     - +0.04

Results
-------

The finish stage on the release ``10_eco.odb`` now writes sign-off's SPEF
(identical below the header) and reads the figures below. The hand-off
extraction gives the same SPEF.

.. list-table:: Slack of the release layout, ``func`` mode (ps)
   :header-rows: 1

   * - figure
     - sign-off
     - flow before
     - flow now
   * - setup WNS, SS
     - +20.39
     - +17.47
     - +23.56
   * - hold WNS, FF
     - +4.85
     - +9.53
     - +4.88
   * - hold at FF, sign-off's 100 worst, flow minus sign-off, mean
     - 0
     - +1.08
     - -0.00
   * - the same, largest
     - 0
     - +9.00
     - +0.04
   * - the same, endpoints where the flow reads more by over 0.005 ps
     - 0
     - 97
     - 30
   * - setup at SS, sign-off's 100 worst, flow minus sign-off, mean
     - 0
     - -4.99
     - -0.04
   * - the same, range
     - 0
     - -11.65 to +2.29
     - -5.80 to +3.52

Hold no longer reads high by more than 0.04 ps at any of the 100 endpoints,
so the target of "never above sign-off" is missed by that much. The rest is
the router's own timer. A session of the router with the fast corner alone
reads the same +0.04 ps. Our own one-corner OpenROAD session on the same
SPEF reproduces sign-off's slack within 0.001 ps at every endpoint, the
25,421 of hold at FF with either the platform's Liberty or sign-off's copies
(which drop the clock gates' ``when`` conditions), and the 25,444 of setup at
SS with the platform's. We
propose 0.05 ps as the eco stage's least hold margin against sign-off. It
is far below the 2 ps that the stage uses.

The setup residue has two parts. The port paths of ``u_apply`` from
``iq_first`` read about 3.2 ps high, because the two-corner session picks
another reference register for the port budgets. With the slow corner alone
the router reads them within 0.2 ps (WNS +20.22 against +20.39). A few
paths between clock-gated registers in the MAC columns (``m3_product``,
``m1_row0``) read up to 5.8 ps low in the router at one corner too, which is
on the safe side.

The eco stage, run from the release ``9_route.odb`` with the new extraction,
starts from sign-off's wires (hold WNS +4.9 ps at FF, setup +23.6 ps at SS).
It added or resized 53 cells, routed 106 nets again and ended at 2,063 hold
cells against the release's 2,036, with no router or antenna violations. The
flow then read hold WNS +9.4 ps and setup +23.6 ps. Sign-off was not run on
that layout.

Sign-off's 100 worst endpoints
------------------------------

Slack in ps. Each difference is taken before rounding.

.. csv-table:: Hold at FF, ``func`` mode
   :header: "endpoint", "sign-off", "flow before", "flow now", "now minus sign-off"
   :widths: 60, 10, 10, 10, 10

   "``g_column[7].u_column.m2_last_layer$_DFF_P_/SI``", 4.85, 13.85, 4.88, +0.04
   "``g_column[7].u_column.g_part[0].m2_sum[3]$_DFF_P_/SI``", 6.77, 15.42, 6.80, +0.04
   "``g_column[7].u_column.acc_last_layer$_DFF_P_/SI``", 8.22, 17.03, 8.25, +0.03
   "``g_column[5].u_column.g_part[0].m3_product[11]$_DFF_P_/SI``", 8.27, 14.52, 8.29, +0.02
   "``g_column[6].u_column.g_part[1].m3_product[2]$_DFF_P_/SI``", 8.75, 16.10, 8.76, +0.01
   "``g_column[5].u_column.g_part[1].m3_product[3]$_DFF_P_/SI``", 9.29, 15.27, 9.31, +0.02
   "``g_column[1].u_column.w3_first_layer$_DFF_P_/SI``", 9.44, 9.67, 9.43, -0.01
   "``g_column[5].u_column.acc_shift[0]$_DFF_P_/SI``", 9.61, 9.88, 9.62, +0.00
   "``g_column[0].u_column.sample_q[0]$_DFF_P_/SI``", 9.99, 10.19, 9.99, -0.00
   "``u_banks.g_row[0].u_row.g_pair[2].write_word[88]$_DFF_P_/SI``", 10.01, 13.58, 10.02, +0.00
   "``g_column[6].u_column.sample_i[7]$_DFF_P_/SI``", 10.05, 10.35, 10.05, -0.01
   "``g_column[7].u_column.sample_i[11]$_DFF_P_/SI``", 10.09, 10.21, 10.08, -0.00
   "``u_regs.request_address[5]$_DFFE_PP_/D``", 10.19, 9.98, 10.04, -0.15
   "``u_expander.walk_state[1]$_DFFE_PP_/SI``", 10.36, 10.78, 10.35, -0.01
   "``g_column[5].u_column.g_part[0].m2_sum[6]$_DFF_P_/SI``", 10.48, 14.32, 10.48, +0.01
   "``g_column[7].u_column.weight_i[8]$_DFF_P_/SI``", 10.66, 10.78, 10.66, -0.00
   "``g_column[3].u_column.weight_q[8]$_DFF_P_/SI``", 10.71, 10.95, 10.71, +0.01
   "``g_column[0].u_column.weight_q[4]$_DFF_P_/SI``", 10.73, 10.80, 10.73, +0.00
   "``u_ingress.u_fifo.g_entry[11].word[5]$_DFF_P_/SI``", 10.79, 11.64, 10.78, -0.01
   "``g_column[2].u_column.weight_q[11]$_DFF_P_/SI``", 10.80, 10.96, 10.80, -0.00
   "``g_column[7].u_column.w3_shift[0]$_DFF_P_/SI``", 10.80, 10.92, 10.79, -0.01
   "``g_column[2].u_column.sample_i[7]$_DFF_P_/SI``", 10.80, 10.92, 10.79, -0.01
   "``u_ingress.u_fifo.g_entry[11].word[30]$_DFF_P_/SI``", 10.81, 11.60, 10.81, +0.00
   "``u_ingress.u_fifo.g_entry[3].word[51]$_DFF_P_/SI``", 10.84, 11.73, 10.87, +0.03
   "``u_ingress.u_fifo.g_entry[4].word[16]$_DFF_P_/SI``", 10.98, 12.24, 10.99, +0.02
   "``g_column[2].u_column.w3_shift[3]$_DFF_P_/SI``", 11.04, 11.13, 11.04, -0.00
   "``u_decompress.width_select[2]$_DFFE_PP_/SI``", 11.05, 11.16, 11.06, +0.00
   "``g_column[1].u_column.weight_i[12]$_DFF_P_/SI``", 11.06, 11.16, 11.06, -0.00
   "``g_column[1].u_column.sample_i[0]$_DFF_P_/SI``", 11.08, 11.26, 11.08, -0.00
   "``u_ingress.u_fifo.g_entry[3].word[34]$_DFF_P_/SI``", 11.10, 11.97, 11.11, +0.01
   "``g_column[4].u_column.g_part[1].m3_product[13]$_DFF_P_/SI``", 11.13, 13.86, 11.10, -0.03
   "``u_ingress.u_fifo.g_entry[3].word[45]$_DFF_P_/SI``", 11.13, 12.04, 11.14, +0.01
   "``g_column[6].u_column.weight_i[5]$_DFF_P_/SI``", 11.16, 11.40, 11.17, +0.00
   "``g_column[3].u_column.weight_q[6]$_DFF_P_/SI``", 11.17, 11.23, 11.17, +0.00
   "``u_regs.request_data[3]$_DFFE_PP_/D``", 11.23, 11.18, 11.12, -0.11
   "``g_column[6].u_column.sample_i[12]$_DFF_P_/SI``", 11.31, 11.72, 11.30, -0.00
   "``g_column[3].u_column.weight_q[9]$_DFF_P_/SI``", 11.34, 11.43, 11.35, +0.00
   "``g_column[0].u_column.weight_i[13]$_DFF_P_/SI``", 11.36, 11.53, 11.36, -0.00
   "``u_ingress.u_fifo.g_entry[6].word[29]$_DFF_P_/SI``", 11.39, 11.73, 11.38, -0.01
   "``g_column[5].u_column.weight_i[10]$_DFF_P_/SI``", 11.39, 11.55, 11.39, -0.01
   "``u_ingress.u_fifo.g_entry[0].word[19]$_DFF_P_/SI``", 11.41, 12.58, 11.42, +0.01
   "``u_expander.prepare_stop[7]$_DFFE_PP_/SI``", 11.43, 12.33, 11.42, -0.00
   "``g_column[3].u_column.weight_i[3]$_DFF_P_/SI``", 11.44, 11.60, 11.45, +0.00
   "``u_ingress.u_fifo.g_entry[6].word[14]$_DFF_P_/SI``", 11.46, 12.91, 11.46, -0.00
   "``u_ingress.u_fifo.g_entry[8].word[35]$_DFF_P_/SI``", 11.48, 12.44, 11.47, -0.00
   "``u_ingress.u_fifo.g_entry[8].word[10]$_DFF_P_/SI``", 11.49, 13.17, 11.48, -0.01
   "``g_column[0].u_column.weight_q[11]$_DFF_P_/SI``", 11.50, 11.67, 11.49, -0.00
   "``u_ingress.u_fifo.g_entry[6].word[13]$_DFF_P_/SI``", 11.52, 12.46, 11.53, +0.00
   "``g_column[4].u_column.g_part[0].m2_sum[4]$_DFF_P_/SI``", 11.55, 16.07, 11.55, +0.00
   "``g_column[7].u_column.weight_q[8]$_DFF_P_/SI``", 11.56, 11.76, 11.56, -0.00
   "``g_column[3].u_column.weight_q[2]$_DFF_P_/SI``", 11.58, 11.76, 11.58, +0.01
   "``g_column[0].u_column.m3_last_layer$_DFF_P_/SI``", 11.59, 11.73, 11.61, +0.02
   "``g_column[4].u_column.weight_i[10]$_DFF_P_/SI``", 11.59, 11.70, 11.59, +0.00
   "``g_column[7].u_column.weight_i[13]$_DFF_P_/SI``", 11.60, 11.70, 11.60, -0.00
   "``g_column[4].u_column.weight_q[11]$_DFF_P_/SI``", 11.61, 11.72, 11.61, +0.00
   "``g_column[5].u_column.sample_q[6]$_DFF_P_/SI``", 11.62, 11.75, 11.62, -0.00
   "``g_column[3].u_column.weight_i[5]$_DFF_P_/SI``", 11.63, 11.67, 11.63, +0.00
   "``u_ingress.u_fifo.g_entry[6].word[39]$_DFF_P_/SI``", 11.65, 12.42, 11.66, +0.01
   "``g_column[6].u_column.g_part[0].m3_product[1]$_DFF_P_/SI``", 11.65, 11.64, 11.66, +0.01
   "``u_ingress.u_fifo.g_entry[3].word[59]$_DFF_P_/SI``", 11.68, 11.88, 11.69, +0.01
   "``u_expander.prepare_weights$_DFFE_PP_/SI``", 11.69, 12.10, 11.68, -0.01
   "``g_column[1].u_column.weight_i[5]$_DFF_P_/SI``", 11.69, 11.83, 11.69, -0.00
   "``g_column[5].u_column.weight_q[4]$_DFF_P_/SI``", 11.69, 11.76, 11.69, -0.01
   "``u_ingress.u_fifo.g_entry[0].word[41]$_DFF_P_/SI``", 11.70, 12.20, 11.71, +0.01
   "``g_column[7].u_column.weight_q[6]$_DFF_P_/SI``", 11.71, 11.85, 11.71, -0.00
   "``u_banks.g_row[0].u_row.g_pair[1].weight_word[23]$_DFF_P_/SI``", 11.71, 15.24, 11.70, -0.02
   "``u_ingress.u_fifo.g_entry[3].word[27]$_DFF_P_/SI``", 11.73, 12.03, 11.75, +0.02
   "``u_ingress.u_fifo.g_entry[3].word[46]$_DFF_P_/SI``", 11.74, 12.44, 11.75, +0.01
   "``u_banks.g_row[0].u_row.g_pair[1].weight_word[120]$_DFF_P_/SI``", 11.78, 12.52, 11.80, +0.02
   "``g_column[0].u_column.weight_i[7]$_DFF_P_/SI``", 11.79, 11.94, 11.78, -0.00
   "``g_column[3].u_column.weight_i[12]$_DFF_P_/SI``", 11.86, 11.89, 11.86, +0.00
   "``g_column[2].u_column.w3_shift[1]$_DFF_P_/SI``", 11.87, 11.99, 11.87, -0.00
   "``g_column[7].u_column.sample_i[6]$_DFF_P_/SI``", 11.87, 12.16, 11.88, +0.00
   "``g_column[6].u_column.weight_i[11]$_DFF_P_/SI``", 11.88, 11.96, 11.88, -0.00
   "``u_ingress.u_fifo.g_entry[1].word[43]$_DFF_P_/SI``", 11.89, 12.62, 11.90, +0.01
   "``u_beam_table.beam_weights[44]$_DFFE_PP_/SI``", 11.89, 15.30, 11.89, +0.00
   "``g_column[0].u_column.weight_i[9]$_DFF_P_/SI``", 11.90, 12.11, 11.90, -0.00
   "``g_column[0].u_column.sample_q[14]$_DFF_P_/SI``", 11.91, 11.95, 11.91, +0.00
   "``u_ingress.u_fifo.g_entry[2].word[1]$_DFF_P_/SI``", 11.91, 12.96, 11.92, +0.00
   "``g_column[7].u_column.weight_i[12]$_DFF_P_/SI``", 11.94, 12.03, 11.94, -0.00
   "``g_column[2].u_column.weight_q[3]$_DFF_P_/SI``", 11.95, 12.14, 11.94, -0.00
   "``g_column[4].u_column.g_part[0].m2_carry[6]$_DFF_P_/SI``", 11.96, 15.87, 11.96, -0.00
   "``g_column[1].u_column.weight_i[14]$_DFF_P_/SI``", 11.96, 12.04, 11.96, -0.00
   "``u_ingress.u_fifo.g_entry[15].word[55]$_DFF_P_/SI``", 11.96, 12.64, 11.96, -0.01
   "``g_column[2].u_column.weight_i[7]$_DFF_P_/SI``", 11.97, 12.15, 11.97, -0.00
   "``u_ingress.u_fifo.g_entry[6].word[25]$_DFF_P_/SI``", 12.00, 13.02, 11.99, -0.01
   "``u_ingress.u_fifo.g_entry[0].word[39]$_DFF_P_/SI``", 12.04, 12.73, 12.05, +0.01
   "``g_column[1].u_column.sample_i[7]$_DFF_P_/SI``", 12.04, 12.25, 12.04, -0.01
   "``g_column[4].u_column.weight_q[15]$_DFF_P_/SI``", 12.05, 12.16, 12.05, +0.00
   "``g_column[3].u_column.g_part[0].m2_carry[9]$_DFF_P_/SI``", 12.05, 13.82, 12.03, -0.02
   "``g_column[4].u_column.weight_i[5]$_DFF_P_/SI``", 12.05, 12.09, 12.06, +0.01
   "``g_column[4].u_column.g_part[1].m3_product[10]$_DFF_P_/SI``", 12.06, 12.36, 12.07, +0.01
   "``u_ingress.u_fifo.g_entry[3].word[28]$_DFF_P_/SI``", 12.07, 13.26, 12.10, +0.03
   "``u_regs.access_address[6]$_DFFE_PP_/SI``", 12.07, 12.31, 12.09, +0.01
   "``u_ingress.u_fifo.g_entry[12].word[51]$_DFF_P_/SI``", 12.08, 12.15, 12.07, -0.01
   "``u_ingress.u_fifo.g_entry[6].word[53]$_DFF_P_/SI``", 12.08, 12.29, 12.06, -0.01
   "``u_ingress.u_fifo.g_entry[0].word[44]$_DFF_P_/SI``", 12.10, 12.93, 12.11, +0.01
   "``u_decompress.record_stop[7]$_DFFE_PP_/SI``", 12.10, 12.18, 12.09, -0.01
   "``u_banks.g_row[1].u_row.g_pair[2].write_word[7]$_DFF_P_/SI``", 12.10, 15.56, 12.11, +0.01
   "``g_column[4].u_column.weight_q[12]$_DFF_P_/SI``", 12.11, 12.24, 12.11, +0.00

.. csv-table:: Setup at SS, ``func`` mode
   :header: "endpoint", "sign-off", "flow before", "flow now", "now minus sign-off"
   :widths: 60, 10, 10, 10, 10

   "``u_apply.symbol_number[2]$_DFFE_PP_/D``", 20.39, 21.80, 23.56, +3.17
   "``u_apply.symbol_number[0]$_DFFE_PP_/D``", 23.48, 24.72, 26.66, +3.18
   "``g_column[3].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 24.34, 19.80, 24.16, -0.19
   "``g_column[0].u_column.g_part[1].m1_row0[12]$_DFF_P_/D``", 24.47, 17.47, 24.10, -0.37
   "``g_column[3].u_column.g_part[1].m1_row0[9]$_DFF_P_/D``", 30.33, 25.91, 30.15, -0.18
   "``u_apply.symbol_number[1]$_DFFE_PP_/D``", 33.69, 34.95, 36.91, +3.23
   "``g_column[3].u_column.g_part[1].m1_row0[8]$_DFF_P_/D``", 33.76, 29.20, 33.59, -0.17
   "``g_column[0].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 36.33, 27.68, 35.99, -0.34
   "``g_column[3].u_column.g_part[1].m1_row2[18]$_DFF_P_/D``", 37.67, 34.21, 37.60, -0.07
   "``g_column[5].u_column.g_part[1].m3_product[31]$_DFF_P_/D``", 37.89, 32.46, 32.08, -5.80
   "``g_column[3].u_column.g_part[0].m1_row0[15]$_DFF_P_/D``", 38.16, 35.58, 37.94, -0.22
   "``g_column[0].u_column.g_part[1].m1_row0[10]$_DFF_P_/D``", 38.36, 28.87, 38.01, -0.35
   "``g_column[5].u_column.g_part[0].m1_row2[13]$_DFF_P_/D``", 40.86, 36.55, 40.75, -0.11
   "``u_apply.u_position_gate.u_icg/ENA``", 41.28, 41.80, 44.80, +3.52
   "``g_column[0].u_column.g_part[1].m1_row0[16]$_DFF_P_/D``", 42.04, 31.10, 42.02, -0.02
   "``g_column[5].u_column.g_part[0].m1_row2[12]$_DFF_P_/D``", 42.67, 37.66, 42.56, -0.11
   "``g_column[3].u_column.g_part[1].m1_row0[16]$_DFF_P_/D``", 42.70, 39.90, 42.67, -0.03
   "``g_column[3].u_column.g_part[1].m1_row1[10]$_DFF_P_/D``", 43.04, 39.22, 42.84, -0.20
   "``g_column[3].u_column.g_part[1].m1_row1[16]$_DFF_P_/D``", 43.11, 38.70, 42.92, -0.19
   "``g_column[4].u_column.g_part[1].m3_product[32]$_DFF_P_/D``", 43.50, 39.44, 43.19, -0.32
   "``g_column[3].u_column.g_part[0].m1_row0[12]$_DFF_P_/D``", 44.61, 40.79, 44.44, -0.17
   "``g_column[4].u_column.g_part[1].m1_row2[19]$_DFF_P_/D``", 45.33, 39.82, 44.92, -0.41
   "``u_apply.prb_count[3]$_DFFE_PP_/D``", 45.45, 47.47, 48.52, +3.07
   "``u_apply.symbol_number[3]$_DFFE_PP_/D``", 45.61, 46.19, 48.78, +3.17
   "``g_column[3].u_column.g_part[1].m1_row1[13]$_DFF_P_/D``", 45.61, 41.77, 45.60, -0.01
   "``g_column[5].u_column.g_part[1].m1_row0[19]$_DFF_P_/D``", 45.86, 38.63, 45.54, -0.32
   "``g_column[7].u_column.g_part[0].m1_row2[18]$_DFF_P_/D``", 45.96, 41.21, 45.54, -0.42
   "``g_column[6].u_column.g_part[0].m1_row0[9]$_DFF_P_/D``", 46.03, 39.30, 45.66, -0.37
   "``g_column[3].u_column.g_part[1].m1_row1[9]$_DFF_P_/D``", 47.03, 42.90, 46.85, -0.19
   "``g_column[3].u_column.g_part[0].m1_row0[10]$_DFF_P_/D``", 47.06, 38.45, 43.87, -3.19
   "``g_column[7].u_column.g_part[1].m1_row0[18]$_DFF_P_/D``", 47.34, 43.10, 47.32, -0.02
   "``g_column[5].u_column.g_part[0].m3_product[31]$_DFF_P_/D``", 47.44, 46.92, 47.13, -0.30
   "``g_column[4].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 47.45, 43.29, 47.45, +0.01
   "``g_column[0].u_column.g_part[0].m1_row0[9]$_DFF_P_/D``", 47.49, 39.93, 47.08, -0.41
   "``g_column[0].u_column.g_part[1].m1_row2[18]$_DFF_P_/D``", 47.76, 39.46, 47.75, -0.00
   "``g_column[4].u_column.g_part[1].m1_row0[16]$_DFF_P_/D``", 47.81, 39.58, 47.91, +0.10
   "``g_column[0].u_column.g_part[0].m1_row0[8]$_DFF_P_/D``", 48.57, 37.55, 48.54, -0.03
   "``g_column[6].u_column.g_part[1].m1_row0[7]$_DFF_P_/D``", 48.90, 42.27, 48.92, +0.01
   "``g_column[3].u_column.g_part[1].m1_row0[17]$_DFF_P_/D``", 49.69, 47.66, 49.64, -0.04
   "``g_column[4].u_column.g_part[1].m3_product[31]$_DFF_P_/D``", 50.11, 45.38, 49.79, -0.32
   "``g_column[4].u_column.g_part[1].m1_row0[9]$_DFF_P_/D``", 50.42, 45.89, 50.53, +0.11
   "``g_column[5].u_column.g_part[0].m1_row0[18]$_DFF_P_/D``", 50.67, 44.05, 50.69, +0.01
   "``u_apply.prb_count[5]$_DFFE_PP_/D``", 50.74, 52.79, 53.90, +3.16
   "``g_column[1].u_column.g_part[1].m1_row2[16]$_DFF_P_/D``", 50.87, 45.12, 50.45, -0.43
   "``g_column[1].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 50.94, 44.89, 50.90, -0.03
   "``g_column[7].u_column.g_part[0].m1_row0[10]$_DFF_P_/D``", 50.95, 41.55, 45.91, -5.04
   "``g_column[6].u_column.g_part[0].m1_row0[13]$_DFF_P_/D``", 51.18, 43.95, 50.78, -0.40
   "``g_column[4].u_column.g_part[1].m1_row0[18]$_DFF_P_/D``", 51.20, 46.26, 51.04, -0.16
   "``g_column[7].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 51.68, 46.54, 51.47, -0.21
   "``g_column[0].u_column.g_part[1].m1_row0[13]$_DFF_P_/D``", 52.00, 45.80, 52.01, +0.02
   "``g_column[1].u_column.g_part[1].m1_row0[13]$_DFF_P_/D``", 52.81, 45.51, 52.85, +0.04
   "``g_column[3].u_column.g_part[1].m1_row0[12]$_DFF_P_/D``", 53.12, 47.71, 53.10, -0.02
   "``g_column[7].u_column.g_part[1].m1_row0[9]$_DFF_P_/D``", 53.16, 46.42, 52.68, -0.48
   "``g_column[7].u_column.g_part[1].m1_row0[21]$_DFF_P_/D``", 53.20, 43.05, 48.12, -5.08
   "``g_column[5].u_column.g_part[1].m1_row0[9]$_DFF_P_/D``", 53.38, 47.45, 53.44, +0.06
   "``g_column[3].u_column.g_part[1].m1_row1[17]$_DFF_P_/D``", 53.59, 51.11, 53.56, -0.02
   "``g_column[0].u_column.g_part[1].m1_row1[11]$_DFF_P_/D``", 53.86, 44.83, 53.49, -0.37
   "``g_column[0].u_column.g_part[1].m1_row1[13]$_DFF_P_/D``", 54.08, 47.55, 53.71, -0.37
   "``g_column[7].u_column.g_part[1].m1_row2[27]$_DFF_P_/D``", 54.65, 49.19, 54.29, -0.35
   "``g_column[0].u_column.g_part[1].m1_row1[17]$_DFF_P_/D``", 54.98, 44.14, 54.94, -0.03
   "``u_apply.prb_count[7]$_DFFE_PP_/D``", 55.14, 56.92, 58.31, +3.17
   "``g_column[7].u_column.g_part[1].m1_row2[16]$_DFF_P_/D``", 55.16, 50.80, 55.15, -0.01
   "``g_column[3].u_column.g_part[0].m1_row0[9]$_DFF_P_/D``", 55.70, 52.26, 55.71, +0.01
   "``g_column[3].u_column.g_part[1].m1_row2[20]$_DFF_P_/D``", 56.03, 51.95, 55.99, -0.03
   "``g_column[5].u_column.g_part[0].m1_row0[14]$_DFF_P_/D``", 56.06, 49.94, 55.74, -0.32
   "``g_column[3].u_column.g_part[0].m1_row0[8]$_DFF_P_/D``", 56.10, 50.77, 56.08, -0.02
   "``g_column[2].u_column.g_part[1].m1_row1[19]$_DFF_P_/D``", 56.54, 50.53, 56.09, -0.45
   "``g_column[0].u_column.g_part[1].m1_row2[21]$_DFF_P_/D``", 56.74, 45.09, 56.45, -0.29
   "``g_column[0].u_column.g_part[1].m1_row0[7]$_DFF_P_/D``", 56.78, 48.33, 56.33, -0.45
   "``g_column[3].u_column.g_part[1].m1_row2[19]$_DFF_P_/D``", 56.84, 52.58, 56.77, -0.07
   "``g_column[3].u_column.g_part[1].m1_row0[10]$_DFF_P_/D``", 56.84, 53.44, 56.66, -0.18
   "``u_apply.prb_count[2]$_DFFE_PP_/D``", 56.94, 58.04, 60.15, +3.20
   "``g_column[4].u_column.g_part[1].m1_row0[11]$_DFF_P_/D``", 57.10, 52.28, 57.02, -0.09
   "``g_column[5].u_column.g_part[0].m1_row0[19]$_DFF_P_/D``", 57.12, 51.96, 56.74, -0.38
   "``g_column[1].u_column.g_part[0].m1_row0[14]$_DFF_P_/D``", 57.24, 51.95, 56.25, -0.99
   "``g_column[0].u_column.g_part[0].m1_row0[15]$_DFF_P_/D``", 57.58, 50.64, 57.31, -0.28
   "``g_column[7].u_column.g_part[1].m1_row2[15]$_DFF_P_/D``", 57.64, 52.82, 57.24, -0.40
   "``g_column[0].u_column.g_part[0].m1_row2[17]$_DFF_P_/D``", 57.71, 50.28, 57.40, -0.31
   "``g_column[6].u_column.g_part[1].m1_row0[15]$_DFF_P_/D``", 58.00, 52.25, 57.97, -0.03
   "``g_column[3].u_column.g_part[0].m1_row1[13]$_DFF_P_/D``", 58.00, 54.70, 57.81, -0.19
   "``g_column[3].u_column.g_part[0].m1_row1[16]$_DFF_P_/D``", 58.01, 55.01, 57.77, -0.24
   "``g_column[6].u_column.g_part[0].m1_row1[10]$_DFF_P_/D``", 58.02, 51.68, 57.65, -0.37
   "``g_column[6].u_column.g_part[0].m1_row0[16]$_DFF_P_/D``", 58.13, 52.86, 58.07, -0.06
   "``g_column[7].u_column.g_part[0].m1_row0[18]$_DFF_P_/D``", 58.20, 53.09, 58.17, -0.03
   "``g_column[4].u_column.g_part[1].m1_row2[21]$_DFF_P_/D``", 58.35, 52.71, 57.96, -0.39
   "``g_column[4].u_column.g_part[0].m3_product[32]$_DFF_P_/D``", 58.37, 53.77, 58.08, -0.29
   "``g_column[0].u_column.g_part[0].m1_row1[10]$_DFF_P_/D``", 58.53, 51.23, 58.12, -0.41
   "``g_column[0].u_column.g_part[0].m1_row0[7]$_DFF_P_/D``", 58.80, 53.18, 58.78, -0.02
   "``g_column[3].u_column.g_part[0].m1_row0[14]$_DFF_P_/D``", 58.84, 54.82, 58.86, +0.02
   "``g_column[3].u_column.g_part[0].m1_row2[21]$_DFF_P_/D``", 58.99, 57.51, 58.93, -0.07
   "``g_column[1].u_column.g_part[0].m1_row0[10]$_DFF_P_/D``", 59.10, 53.49, 59.10, -0.00
   "``g_column[3].u_column.g_part[0].m1_row2[19]$_DFF_P_/D``", 59.27, 55.24, 58.79, -0.48
   "``g_column[2].u_column.g_part[1].m1_row0[18]$_DFF_P_/D``", 59.34, 52.94, 58.86, -0.48
   "``g_column[6].u_column.g_part[1].m1_row0[17]$_DFF_P_/D``", 59.73, 55.78, 59.76, +0.03
   "``g_column[0].u_column.g_part[1].m1_row0[9]$_DFF_P_/D``", 60.07, 53.92, 60.04, -0.03
   "``g_column[5].u_column.g_part[0].m1_row3[13]$_DFF_P_/D``", 60.36, 55.55, 60.27, -0.09
   "``u_apply.bundle_prb_last[2]$_DFFE_PP_/D``", 60.45, 62.74, 63.62, +3.17
   "``g_column[4].u_column.g_part[1].m3_product[30]$_DFF_P_/D``", 60.55, 56.28, 60.23, -0.32
   "``g_column[7].u_column.g_part[1].m1_row0[11]$_DFF_P_/D``", 60.63, 55.60, 60.12, -0.51
   "``g_column[0].u_column.g_part[1].m1_row0[17]$_DFF_P_/D``", 60.69, 50.27, 60.68, -0.01

What was not checked
--------------------

- Sign-off was not run on the layout that the changed eco stage produced
  in this study. The eco, finish and hand-off extraction steps list
  ``flow/extract.tcl`` among their inputs.
- ``scripts/clock_report.tcl``, ``scripts/sram_clocks.tcl`` and
  ``scripts/reserved_extract.tcl`` still use the router's extraction, so the
  clock trunk figures in the clock tree record carry its 1.6 times higher
  trunk capacitance.
- The ``shift`` mode, the TT corner and hold at SS were not compared.
- Why the router reads some clock-gated setup paths up to 5.8 ps low with
  sign-off's SPEF, and the last 0.04 ps of hold, were not traced further.
- Two further settings of the router's own extraction were tried briefly.
  Neither brought the clock
  trunks near sign-off's.
