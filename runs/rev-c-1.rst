rev-c-1: revision B's RTL at 7.407 ns
=====================================

The first revision C run took revision B's RTL, with no patch of its own, through synthesis and the layout at the
135 MHz period with revision B's flow settings (commit 9c257a0, ``make rev-c-route`` and ``make rev-c-final``). The
constraints were those of constraints/slc_rev_c_func.sdc: clk at 7.407 ns with 0.222 ns of setup uncertainty,
s_axi\_ at 3.73 ns and mem\_ at 2.95 ns. Every estimate of the flow used the sign-off's RC of each corner, as in
revision B. The whole flow took about two minutes on 8 threads.

Synthesis at the new period gave 18,995 cells, 408,327 um2 (5,741 flops, 88 clock gates, 966 buffers). After
placement with its repair of slew and fanout, and before the timing repair, 1,354 endpoints failed setup at slow.
``make rev-c-endpoint-groups`` counts them by group (flow/endpoint_groups.tcl).

.. list-table:: Setup at slow by group, rev-c-1
   :header-rows: 1
   :widths: 22 26 26 26

   * - group
     - placement, before timing repair (3_4_place_resized)
     - placement, after repair (3_place)
     - routed, sign-off's extraction at slow
   * - into a macro
     - 138, worst -2.335 ns
     - 0
     - 0, none under +1.0 ns
   * - out of a macro
     - 0
     - 0, worst +0.090 ns
     - 0, worst +0.691 ns
   * - into a clock gate enable
     - 3, worst -2.626 ns
     - 0
     - 0, worst +0.673 ns
   * - register to register
     - 1,192, worst -4.278 ns
     - 0
     - 0, worst +0.451 ns
   * - from or to a port
     - 21, worst -2.460 ns
     - 0
     - 0, worst +0.544 ns

The worst paths before repair were unbuffered fanout, which the repair took out:

- into a macro: u_queue.head_select[5] to A_WEN of D2 (-2.335 ns), the write enable that fans out to the bank
- gate enable: u_bank.way_late[1] to the miss unit's kept-data gate (-2.626 ns)
- register: u_bank.way_late[1] to u_miss.wdata_beat (-4.278 ns), the way select that also serves the writeback data
- port: s_axi_araddr[6] to u_front.lock_id_read (-2.460 ns), the AR classification

The repair after placement resized 6,066 cells, took out 1,956 buffers and added 2,254, and rebuilt 382 cones of
logic. It ended at +0.090 ns with ideal clocks, on the read registers of D0. After the tree, hold repair added 231
buffers (revision B: 443). Global route: +0.406 ns setup, +0.101 ns hold, an overflow of 1 after its last pass.
Detailed routing left no antenna violation.

The sign-off's timing checks on the routed design (``signoff run signoff/slc_rev_c.toml --only
slack,electrical,clocks,sdc,constrained,exceptions``, 2 minutes):

.. code-block:: none

   PASS  slack        36 of 36 items passed, 42 s
   PASS  electrical   19 of 19 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 110 s
   figures: period_ns=7.407 setup_slack_ns=0.45139 hold_slack_ns=0.064824 timed_endpoints=26898

The worst path at slow is a read register of D0 through way select and SEC-DED to the R register:

.. code-block:: none

   2    0.183    1.155    1.134    2.962 ^ u_bank.u_data0.read_data[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   1    0.037    0.590    0.553    8.008 ^ _22406_/Y (sg13g2_o21ai_1)
                                    0.451   slack (MET)

Its two weak cells, the read register's drive-1 Q into 183 fF and the o21ai_1 into the R register, take 1.69 ns, and
the read register's clock arrives 0.18 ns after the R register's. The AR classification from s_axi_araddr keeps
+0.544 ns of its 3.45 ns (to u_front.spare_valid).

Power (``--only power,ir``, on the workload at typical, estimate without glitches): 8.47 mW against the goal of
9.3 mW, of which 3.30 mW in the clock tree, 2.96 mW in the flip-flops and 1.19 mW in the SRAMs. IR drop 0.87 mV.

Clocks (``make rev-c-routed-clocks``): clk flop skew 0.168 ns at slow, insertion delay 1.570 ns, SRAM lead 0.640 ns.
The skew misses revision C's bound of 0.15 ns. runs/rev-c-2.rst follows that up.

Decision: no timing class fails, so the flow's repair, the macro input placement and the RTL step of the plan are not
needed, and rev_c/ stays empty. The read register Q nets and the o21ai_1 load (C4) were left to the repair, which
did not act on them because the path meets timing with +0.45 ns. What remained was the clock skew.
