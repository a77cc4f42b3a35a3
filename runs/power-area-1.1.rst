Power and area recovery for release 1.1
=======================================

Release 1.1 takes out the power and area that repair left in release 1.0,
with the RTL, the outline and the constraints unchanged. The targets are
sign-off's ``power_mw`` at most 157.5 and ``cell_area_um2`` at most 9,480
(goals in ``signoff/bfw.toml``), at most 1,000 hold cells, setup at SS at
least +10 ps, and no more global-route overflow than release 1.0's 4 edges.

Runs: on 2026-12-25, trial layouts built from the working tree between
commits 8ac4664 and the release 1.1 commit, each in a scratch build of its
own with the flow's stamps. Trials T1 to T9 started from the release 1.0
netlist, T10 onwards from the netlist with synthesis clock gates. Power,
slack, clock and IR figures are sign-off's (``signoff run --only`` on the
trial's ``final.def``); the others are the flow's own. The tables by cell
group come from ``make power_table`` (``power-table-1.0.rst``,
``power-table-1.1.rst``).

Where the power and area went
-----------------------------

Release 1.0 spent 45.5 mW and 9,979.7 um2 in its standard cells. Four
causes stood out.

- Hold cells. 1,439 of the 2,036 hold cells stood on scan paths, from one
  register's QN to the next one's SI. On the clock tree stage of release
  1.0, with its hold cells taken out, only 61 of the 11,278 SI pins missed
  hold at FF by the placement estimate, 34 of them by more than 5 ps. The cells came from the 10 ps
  margin before routing and from the router's padding of ends that meet
  hold narrowly, which any margin of 0 or more turns on (2,219 ends were
  padded at global route in one trial).
- Rebuffer cells. The 5,451 ``rebuffer`` cells are the timing-driven
  global placement's two repair passes, which the placer keeps once its
  overflow is low. Dropping them (T1, T6) moved the same buffering to the
  later repair steps: the buffers' area fell by 53 um2 and global routing
  overflowed on 43 to 58 edges.
- Registers sized up. Setup repair left 1,979 of the 11,278 registers at
  SDFHx2 to SDFHx4, most of them the MAC columns' operand registers
  (``weight_i``, ``weight_q``, ``sample_i``, ``sample_q``). An SDFHx4 draws
  4.97 uW on the workload against 1.09 uW for an SDFHx1.
- Enable multiplexers. 2,100 registers load through a feedback
  multiplexer, and 2,662 registers have no clock gate at all.

Trials
------

.. list-table:: Trials (overflow: gcell edges over the derated capacity)
   :header-rows: 1

   * - trial
     - change
     - cells area um2
     - hold cells
     - power mW
     - overflow
     - kept
   * - release 1.0
     - 
     - 9,979.7
     - 2,036
     - 161.2
     - 4
     - 
   * - T1
     - placement keeps no repairs; hold margin 0; delay cells for hold
     - 9,971.0
     - 2,480
     - 161.7
     - 58
     - no
   * - T2
     - hold margin just under 0 before routing, routed margin 5 ps
     - 10,007.0
     - 1,841
     - 
     - 
     - no
   * - T3
     - as T2, the routed margin as 1 ps more hold uncertainty
     - 9,920.6
     - 353
     - 
     - 3
     - yes
   * - T4
     - as T3, SDFHx2 to x4 barred in every repair
     - 9,827.0
     - 399
     - 161.1
     - 10
     - no
   * - T5
     - as T4, power recovery at global route
     - 9,822.6
     - 391
     - 
     - 10
     - no
   * - T6
     - as T4, placement keeps no repairs
     - 9,808.3
     - 477
     - 
     - 43
     - no
   * - T10
     - as T3, synthesis clock gates for enables of 16 bits or more
     - 9,653.4
     - 538
     - 158.3
     - 29
     - yes
   * - T11
     - as T10, routed registers sized down to a 12 ps setup margin
     - 9,575.6
     - 513
     - 157.2
     - 29
     - yes, with a slew repair
   * - T12
     - as T11, every M5 strap pair taken out of the W1 to W2 crossing
     - 9,505.0
     - 585
     - 155.9
     - 4
     - no, IR drop 3.2%
   * - T13
     - as T12, the pair at the crossing's east end kept, routed setup
       margin 14 ps
     - 9,519.8
     - 609
     - 155.6
     - 4
     - yes

T3 found the hold cells' cause: with no padding before routing and the
routed repair working on sign-off's extraction, 353 hold cells were left,
and sign-off read setup +61.4 ps and hold +2.7 ps. T11 showed that an
SDFHx1 left some operand nets over the slew limit (5 pins at SS, 0.358 ns
against 0.32), so the routed repair now runs slew repair after sizing the
registers down.

T10's clock gates moved a MAC column into the W1 to W2 crossing of the
central channel, and global routing ran over capacity at each M5 strap
pair left in that stretch. Variants of the placement did not mend it:
target density 0.55, 0.58, 0.66 and 0.70 gave 290, 153, 109 and 443
edges; a partial placement blockage of 40% or 55% over the crossing 49 and
23; barring SDFHx3 and x4 103; synthesis for area 153. Of the strap
patterns, one pair in four gave 47, one pair in the middle 14, pairs at
both ends 10, and no pair 4 with 3.2% of static drop, over sign-off's 3%
limit at x = 187.4 um. The pair at the east end alone gave 4 edges.

Synthesis for area (``-goal area``) gave 16 um2 more than the balanced
build with clock gates, and power recovery on the routed design
(``repair_timing -recover_power``) changed nothing once setup stood at the
margin, so neither was kept. Clock gates for enables of 8 or 4 bits gave
17 and 64 um2 more synthesized area than those of 16.

Results
-------

The release 1.1 figures and tables are in ``release-1.1.rst``.

Not checked
-----------

- The trials' power and slack come from partial sign-off runs; DRC and LVS
  were run only on the release 1.1 layout.
- Seeds of the placer were not varied, so the spread of overflow between
  runs of one setting is unknown.
