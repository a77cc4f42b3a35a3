Hand-off port timing and layout comparison
==========================================

The stand-alone SDCs of the hand-off views are meant to time the block's
ports as sign-off did. A clean rebuild of the release 1.0 views showed that
they did not: the hand-off step read the project SDC and the stand-alone one
up to 25.19 ps apart at SS (``iq_data[18]`` hold), with 462 of 961 port
checks more than 10 ps apart, while the block's hold WNS is +4.8 ps. The same
rebuild gave a ``final.gds`` whose sha256 differed from the release record
although ``final.def`` matched. Both are fixed here. All runs below are on
the release 1.0 layout, which was not rebuilt.

Port budgets
------------

The project SDC gives every port delay the ``-reference_pin`` of one
register, the one that ``at_mean_arrival`` finds nearest the mean clock
arrival. OpenSTA, which sign-off runs, starts a ``-min`` delay from that
register's early clock arrival and a ``-max`` delay from its late one, both
with the 5% derates. For ``clk_core`` at SS those are 287.46 and 333.19 ps,
against a mean of 310.32 ps. The stand-alone SDC added the mean to both, so
its inputs came out 22.9 ps optimistic and its outputs 22.9 ps pessimistic,
for setup and hold alike.

The hand-off step had also timed the project SDC in the router, not in the
timer. The router reads ``-reference_pin`` on output delays differently, 19
to 34 ps off the timer on ``ant_data`` and ``iq_ready`` at SS, and its
branch of the helper picks another register, 2.3 ps off on the ``iq_*``
inputs. The figures of the rebuild mixed these with the offset above.

The arrivals step now runs in the timer. For each mode, corner and clock it
records the mean arrival, the register the budgets count from, and that
register's early and late arrival. The stand-alone SDC adds the early
arrival to each ``-min`` budget and the late one to each ``-max`` budget. A
delay without a side, as on the reset pins, becomes one of each. The check
step times both stand-alone SDCs in the timer at SS, TT and FF and fails if
any port check is more than 5 ps from the project SDC's.

.. list-table:: Arrivals in the ``func`` stand-alone SDC (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - early
     - late
   * - ``clk_core``
     - SS / TT / FF
     - 310.32 / 224.51 / 176.87
     - 287.46 / 207.19 / 163.60
     - 333.19 / 241.84 / 190.15
   * - ``clk_fh``
     - SS / TT / FF
     - 202.27 / 151.19 / 122.40
     - 182.71 / 137.04 / 111.36
     - 221.81 / 165.34 / 133.44
   * - ``clk_reg``
     - SS / TT / FF
     - 60.95 / 45.22 / 36.29
     - 55.57 / 41.38 / 33.36
     - 66.32 / 49.06 / 39.23

The means are the same as before. ``shift`` has its own registers and
figures, in the header of ``bfw_shift.sdc``.

.. list-table:: Stand-alone SDC against the project SDC, largest difference over all port checks
   :header-rows: 1

   * - comparison
     - SS
     - FF
   * - before, both in the router (the step's former figure)
     - +25.19 ps (``iq_data[18]`` min), 462 of 961 over 10 ps
     - +13.56 ps (``iq_data[0]`` min), 240 of 961 over 10 ps
   * - before, both in the timer
     - 22.89 ps, 961 of 961 over 5 ps
     - 13.31 ps, 790 of 961 over 5 ps
   * - after, ``func``, both in the timer
     - 0.01 ps, 0 of 961 over 5 ps
     - 0.01 ps, 0 of 961 over 5 ps
   * - after, ``shift``, both in the timer
     - 0.01 ps, 0 of 244 over 5 ps
     - 0.01 ps, 0 of 244 over 5 ps

TT also agrees within 0.01 ps in both modes. Before the fix the offset was
the same on every port of a clock, so it is given here by clock. A positive
figure means the old stand-alone SDC was optimistic.

.. list-table:: Offset of the old stand-alone SDC (ps)
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - ``clk_core`` inputs (``iq_*``, ``scan_in[0]`` to ``[13]``, ``rst_core_n``)
     - +22.9
     - +13.3
   * - ``clk_core`` outputs (``ant_*``, ``iq_ready``, ``scan_out[0]`` to ``[13]``)
     - -22.9
     - -13.3
   * - ``clk_fh`` inputs and outputs
     - +19.6 and -19.6
     - +11.0 and -11.0
   * - ``clk_reg`` inputs and outputs
     - +5.4 and -5.4
     - +2.9 and -2.9

The Liberty views, the SPEF and the LEF came out byte for byte as before,
since neither the models nor the abstract depend on the port delays. The
models still agree with the flat block within 4.66 ps at SS
(``scan_out[10]`` setup) and 4.42 ps at FF (``scan_out[9]`` setup).

To see the check fail, we raised the ``iq_*`` input budget from 320 to
340 ps in a copy of ``bfw_func.sdc`` and timed it at SS::

    compare: FAIL sdc-func_ss iq_data[0] max: project 80.70, stand-alone 60.70 ps
    compare: sdc-func_ss 961 port checks, largest difference -20.01 ps (iq_data[14] max), 38 over 5 ps or unmatched

It exited 1, and the step would have stopped.

Liberty sessions
----------------

Each corner's Liberty view was already written by a router session of its
own, with that corner's 15 cell libraries and the macro's view only, from
the model SDC, which has no ``set_driving_cell``. The check step's read-back
logs had the same names as the writing sessions' logs and overwrote them, so
the writing logs are now ``liberty_ss.log`` and so on. ``model.tcl`` now
stops if a cell library of another corner is loaded or if the SDC sets a
driving cell. Both were seen to stop it: with an FF library read ahead of
the SS session, and with ``bfw_func.sdc`` as the SDC. The run logs::

    model: corner SS, 15 cell libraries of that corner, no driving cell
    model: corner TT, 15 cell libraries of that corner, no driving cell
    model: corner FF, 15 cell libraries of that corner, no driving cell

GDS write dates
---------------

KLayout writes the date of writing, twice, into the GDS library header and
into every structure. The rebuilt ``final.gds`` and the release's differ in
242 of their 14,977,729 records, and every one of those differs only in
these dates. ``scripts/merge_gds.py`` now writes with
``gds2_write_timestamps`` off, so the dates are zero. Two merges of the
release DEF into a scratch folder then gave the same file (sha256 prefix
656b08935afe), which holds the same layout as the release GDS.

``scripts/compare_layouts.py`` compares two GDS or OASIS files with
KLayout's LayoutDiff, cell by cell and layer by layer, with boxes and paths
taken as polygons. It compares two DEF files statement by statement within
each section, so comment lines, white space and the order of components or
nets do not count. It exits 0 when they are the same, 1 when they differ and
2 when it cannot compare them.

.. list-table::
   :header-rows: 1

   * - inputs
     - result
   * - release GDS and the rebuilt one (dates differ)
     - same, exit 0, 10 s
   * - release GDS and a merge without dates
     - same, exit 0
   * - rebuilt GDS and a copy with one VDD wire on layer 50/0 removed and
       one via moved by 1 nm
     - 3 differences, exit 1
   * - ``final.def`` and a copy with a comment, extra spaces and the
       components in reverse order
     - same, exit 0, 12 s
   * - ``final.def`` and a copy with one filler moved by one site
     - 2 differences, exit 1
   * - ``final.def`` and ``10_eco.def``
     - 712,457 differences, exit 1

Open and unchecked
------------------

- The release GDS keeps its dates. The next ``make gds`` writes a GDS
  without them and so with a new sha256. Records should compare layouts with
  ``scripts/compare_layouts.py`` rather than by sha256.
- Both SDCs are timed on the hand-off SPEF, whose extraction gives about 8%
  more capacitance than sign-off's, and the register that the budgets count
  from depends on the extraction. Against sign-off's own slacks at the same
  ports, which list only the worst path of each endpoint, the stand-alone
  SDC reads -11.8 to +7.5 ps at SS and -7.7 to +12.3 ps at FF.
- The layout stages time the project SDC in the router, whose reading of
  ``-reference_pin`` on outputs differs from sign-off's as above. This was
  not looked into.
- In ``shift`` the timer finds 244 port checks, while the router had found
  about 960. Case analysis on ``scan_en`` may account for it. This was not
  looked into.
- ``scripts/compare_layouts.py`` reports a shape that is drawn differently
  but covers the same area (a split polygon, say) as a difference, and it
  skips only whole-line comments in a DEF.
