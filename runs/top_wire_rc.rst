Global-route wire values of the top
===================================

The top's global-route stage estimates wires from the global routes and repairs setup (5 ps margin) and hold
(15 ps margin) on that estimate. With the kit's layer values the estimate read the cross-strip paths far slower
than the routed layout: the lanes' root-gate enables (``u_power_ctrl.lane_clk_en*`` and the activity counters
behind them), the merger's clock gates ``clockgate$_446`` to ``$_449``, and the distributor's input registers.
The repair then over-fixed them, which release 1.0 paid for in SLVT swaps and hold buffers.

``flow/jenc/correlation.tcl`` (``make top-correlation``) times every endpoint three ways: global routes of
``4_cts`` before the repair (as the stage first sees them), global routes of ``5_1_grt`` after the repair, and
``5_route`` on extracted wires. The last two carry the same cells, so their difference is the estimate's own
error, and the first against the last is what the repair acts on. All figures are slack in ps at SS for setup
and FF for hold, from two builds of the commit that brought this record: one with the kit's values (the
global-route stage reading an empty ``wire_rc.tcl``) and one with the fitted values.

Cause
-----

The estimate is linear in the layer values, so pricing one layer at a time (``flow/jenc/wire_rc_probe.tcl``)
gives each net's estimated length per layer, and a least-squares fit against the extraction gives the values
that the extraction asks for on the global router's own routes. Two errors add up:

- The global router keeps long nets on M2 and M3 that the detailed router lifts to M6 (``net2355``: 28 um on M2
  at global route, 37 um on M6 routed), so the kit's M2 and M3 resistance (46.2 and 36.3 ohm/um) overprices
  them. The fit asks for about 24 ohm/um on both, and more than the kit's on M6 and M7.
- The clock trunks are routed at double spacing and extract at 0.12 to 0.15 fF/um against the kit's 0.17 to 0.19.
  The clock arrivals at global route are therefore 40 to 60 ps late at SS, least at the lanes' pins, whose
  insertion delay comes from the lane's Liberty view. On ``u_power_ctrl.lane_clk_en[0]`` the trunk buffers
  ``clkbuf_0_clk_enc`` and ``clkbuf_leaf_1_clk_enc`` drive 32.1 and 27.1 fF at global route against 25.6 and
  19.3 fF routed.

Fix
---

``flow/jenc/wire_rc.tcl`` holds per-layer values fitted by ``flow/jenc/fit_wire_rc.py`` (``make top-wire-rc``)
and is committed with its generator. The global-route stage sources it. The committed values were fitted on the
layout routed with the kit's values:

.. code-block:: text

   # Fitted over 5792 nets with 5 um or more of estimated wire; rms residual 1.11 fF and 326 ohm a net.
   # layer  estimated um  kit ohm/um  fitted  kit fF/um  fitted
   # M2            46724        46.2    23.8      0.185   0.184
   # M3            34662        36.3    24.4      0.154   0.137
   # M4            64305        20.3    19.4      0.189   0.171
   # M5            14660        19.3    19.6      0.172   0.150
   # M6            41396        11.9    18.2      0.176   0.174
   # M7             9116        12.5    18.5      0.147   0.145

One value per layer serves clock and signal wires alike, so the clock part of the error stays (see Open).

Results
-------

The 20 worst setup endpoints at global route before its repair:

===========================  ============  ========  ======  =======  ========
endpoint                     global route  repaired  routed  gr - rt  rep - rt
===========================  ============  ========  ======  =======  ========
clockgate$_449                       -3.5     145.9   183.2   -186.7     -37.4
clockgate$_448                       -3.3     146.4   184.1   -187.4     -37.7
clockgate$_446                       -1.6     126.4   164.2   -165.8     -37.9
clockgate$_447                        1.4     124.9   162.2   -160.8     -37.3
u_power_ctrl.lane_clk_en[0]           2.1     159.3   194.6   -192.5     -35.3
u_power_ctrl.activity[0][2]           9.7     166.3   200.6   -190.9     -34.3
u_boundary0.pin_rd_addr[4]           11.6     250.0   339.0   -327.4     -89.0
u_distributor.data_q[7]              13.8     110.5   230.0   -216.1    -119.5
u_distributor.data_q[11]             14.0     113.8   232.6   -218.6    -118.8
u_distributor.data_q[6]              14.5     102.1   221.1   -206.6    -119.0
u_power_ctrl.activity[1][2]          15.2     172.4   208.2   -193.0     -35.8
u_power_ctrl.activity[0][1]          16.2     154.1   189.7   -173.5     -35.6
u_power_ctrl.activity[3][2]          19.9     176.6   213.9   -194.0     -37.3
u_power_ctrl.activity[2][2]          21.4     178.4   215.4   -194.1     -37.1
u_distributor.data_q[8]              21.6      95.8   214.9   -193.4    -119.1
u_distributor.data_q[10]             22.0      96.3   215.3   -193.3    -119.0
u_distributor.data_q[9]              23.0     126.7   244.2   -221.2    -117.5
u_power_ctrl.activity[1][1]          23.9     162.3   198.7   -174.7     -36.3
u_power_ctrl.activity[0][0]          27.0     180.2   214.9   -187.9     -34.7
u_power_ctrl.activity[1][0]          29.3     183.7   220.0   -190.7     -36.3
mean of 20                                                    -198.4     -63.7
===========================  ============  ========  ======  =======  ========

===================================  ============  ========  ======  =======  ========
endpoint                             global route  repaired  routed  gr - rt  rep - rt
===================================  ============  ========  ======  =======  ========
u_distributor_gate/u_icg                     39.3      36.4    62.4    -23.1     -26.0
clockgate$_449                               40.7      42.6    90.0    -49.3     -47.3
clockgate$_448                               41.3      43.3    92.7    -51.4     -49.3
clockgate$_446                               42.8      44.4    93.8    -51.0     -49.4
clockgate$_447                               45.7      46.5    99.2    -53.5     -52.7
clockgate$_11                                48.0      47.9    56.0     -8.0      -8.1
u_merger.u_out_fifo.queue_used[2]            48.1      39.6    47.7      0.4      -8.1
u_distributor.data_q[7]                      51.5      38.6   126.6    -75.0     -88.0
u_distributor.data_q[11]                     51.8      39.0   126.7    -75.0     -87.8
u_merger.u_out_fifo.queue_data[96]           52.2      52.2    59.6     -7.4      -7.5
u_power_ctrl.activity[0][2]                  52.3      54.9   100.8    -48.5     -45.9
u_distributor.data_q[6]                      52.3      39.5   127.3    -75.0     -87.8
u_merger.u_out_fifo.queue_data[93]           53.9      53.8    61.2     -7.4      -7.4
u_merger.u_out_fifo.queue_data[94]           54.0      54.0    61.0     -7.0      -7.0
u_merger.u_out_fifo.queue_data[95]           54.4      54.3    61.3     -6.9      -6.9
u_merger.u_out_fifo.queue_data[121]          54.5      54.4    61.0     -6.5      -6.7
u_merger.u_out_fifo.queue_data[122]          54.7      54.6    60.8     -6.1      -6.1
u_merger.u_out_fifo.queue_data[97]           54.9      54.9    62.7     -7.8      -7.8
u_merger.u_out_fifo.queue_data[92]           55.2      55.1    62.5     -7.3      -7.3
u_power_ctrl.lane_clk_en[0]                  55.5      50.6   106.7    -51.3     -56.2
mean of 20                                                             -30.8     -33.2
===================================  ============  ========  ======  =======  ========

The mean error on those 20 paths fell from -198.4 ps to -30.8 ps against the routed layout, and the estimate's
own error (repaired against routed) from -63.7 ps to -33.2 ps. The 20 worst endpoints of the routed layout were
already close and stay so:

=================================  ============  ========  ======  =======  ========
endpoint                           global route  repaired  routed  gr - rt  rep - rt
=================================  ============  ========  ======  =======  ========
u_merger.u_out_fifo.pending[2]             99.5      46.6    52.2     47.2      -5.6
scan_out[9]                                93.0      82.5    53.1     39.8      29.4
scan_out[19]                               62.9      61.6    53.4      9.5       8.1
clockgate$_11                              45.0      46.0    56.2    -11.3     -10.2
u_merger.u_out_fifo.used[9]               114.8      45.4    57.7     57.2     -12.2
scan_out[1]                                49.8      65.5    61.3    -11.5       4.2
u_merger.u_out_fifo.queue_used[2]          44.9      52.8    62.4    -17.5      -9.6
clockgate$_56                              52.4      53.8    63.2    -10.8      -9.4
clockgate$_57                              52.5      54.0    63.6    -11.1      -9.6
scan_out[18]                               62.7      63.0    64.7     -2.0      -1.7
scan_out[14]                               79.5      77.9    65.2     14.3      12.8
u_distributor_gate/u_icg                   31.3      37.3    66.2    -34.9     -28.8
scan_out[2]                                51.0      68.3    66.2    -15.3       2.1
scan_out[13]                               79.9      88.2    66.8     13.1      21.4
scan_out[4]                                69.1      74.7    67.5      1.6       7.1
u_merger.u_out_fifo.pending[1]            108.4      63.0    69.0     39.5      -5.9
scan_out[7]                                84.3      64.2    69.7     14.6      -5.4
u_merger.u_out_fifo.used[8]               117.0      59.6    71.4     45.6     -11.9
scan_out[3]                                61.7      79.7    72.0    -10.3       7.8
scan_out[8]                                92.1      91.6    73.2     18.9      18.4
mean of 20                                                             8.8       0.0
=================================  ============  ========  ======  =======  ========

===================================  ============  ========  ======  =======  ========
endpoint                             global route  repaired  routed  gr - rt  rep - rt
===================================  ============  ========  ======  =======  ========
u_merger.u_out_fifo.queue_used[2]            48.1      39.6    47.7      0.4      -8.1
scan_out[4]                                  67.2      67.8    50.4     16.8      17.4
clockgate$_11                                48.0      47.9    56.0     -8.0      -8.1
scan_out[3]                                  68.8      69.4    56.8     12.1      12.6
scan_out[13]                                 76.4      75.7    57.0     19.4      18.6
scan_out[9]                                  84.5      85.1    58.8     25.7      26.3
u_merger.u_out_fifo.queue_data[96]           52.2      52.2    59.6     -7.4      -7.5
u_merger.u_out_fifo.queue_data[122]          54.7      54.6    60.8     -6.1      -6.1
u_merger.u_out_fifo.queue_data[94]           54.0      54.0    61.0     -7.0      -7.0
u_merger.u_out_fifo.queue_data[121]          54.5      54.4    61.0     -6.5      -6.7
u_merger.u_out_fifo.queue_data[93]           53.9      53.8    61.2     -7.4      -7.4
u_merger.u_out_fifo.queue_data[95]           54.4      54.3    61.3     -6.9      -6.9
u_merger.u_out_fifo.queue_data[123]          55.6      55.6    61.6     -6.0      -6.0
u_merger.u_out_fifo.queue_keep[20]           56.0      55.9    61.7     -5.8      -5.8
u_merger.u_out_fifo.queue_data[127]          57.5      57.5    61.9     -4.4      -4.5
scan_out[14]                                 86.4      84.6    62.2     24.1      22.3
u_distributor_gate/u_icg                     39.3      36.4    62.4    -23.1     -26.0
u_merger.u_out_fifo.queue_data[92]           55.2      55.1    62.5     -7.3      -7.3
u_merger.u_out_fifo.queue_data[100]          55.7      55.6    62.5     -6.8      -6.9
u_merger.u_out_fifo.queue_data[120]          55.8      55.7    62.6     -6.8      -6.8
mean of 20                                                              -0.5      -1.2
===================================  ============  ========  ======  =======  ========

=======================================  ============  =============
Top, rebuilt from global route           kit values    fitted values
=======================================  ============  =============
hold buffers inserted at global route    1,352         1,349
hold buffers taken out by the ECO trim   939           946
SLVT swaps in the ECO                    0             0
final setup slack, SS                    +25.3         +33.8
final hold slack, FF                     +16.1         +16.0
=======================================  ============  =============

Open
----

The clock trunks are still priced 40 to 60 ps late at SS, which leaves the lanes' root-gate enables, the
merger's clock gates and the distributor's input registers 45 to 90 ps pessimistic at global route, and the hold
at the lanes' boundary inputs about 20 ps pessimistic. The 10 worst hold endpoints at global route read on
average -72.3 ps (kit values) and -76.2 ps (fitted) against the routed layout before the repair, and -20.9 and
-16.4 ps after it. The hold buffers this costs are taken out on the routed layout by the hold trim of the
functional ECO (runs/top_hold_trim.rst). The placement and clock tree stages keep the kit's values; their
estimates were not compared with the routed layout.
