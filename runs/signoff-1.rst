signoff-1: the first full sign-off run
======================================

The whole ``signoff run signoff/slc.toml`` on the routed design of route-1, rebuilt from commit 8f1e387 with the
committed flow (signals on Metal2 to Metal5). It took 10 minutes on 8 threads and ended SIGNOFF FAIL with 27 checks
passed and three failed.

.. code-block:: none

   FAIL  slack        38 of 39 items passed, 88 s
           fail recovery/shift/slow_1p08V_125C: -0.23771 ns (at least 0), rst_n to u_bank.way_early[1]$_DFFE_PP0P_/RESET_B; 8 of 2082 endpoints miss, by 1.08 ns in all
   FAIL  rtl          7 of 8 items passed, 471 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slc: run once with --record, and commit it

DRC (main rules), LVS, antennas, routing, the grid, IR drop, power, crossings, equivalence, the bench on the
netlists and the mutants all passed.

Diagnosis and fixes
-------------------

- Shift recovery. The shift constraints bounded both reset ports by set_max_delay 8.55 ns, as in functional use.
  With test_mode high, rst_n bypasses its synchronizer and reaches every RESET_B of the core domain, and eight of
  them were 0.24 ns late at slow. The tester holds both resets released for the whole shift, so the shift mode now
  holds them at 1 by case analysis (commit ca1ed48). Shift slack then passed on the same layout.
- RTL check. hresetn clears its registers asynchronously, and design.json described it as synchronous. The
  description was corrected (commit d578b63).
- Record. The first passing run was recorded (route-3).

Two findings came from our own runs on the same layout:

- IR drop. The run fed the grid over its whole TopMetal1 straps and read 1.10 mV. The configuration now feeds it
  only at the 126 VDD and 117 VSS crossings with the chip's TopMetal2 straps that the integration notes give
  (signoff/slc.power.toml, from ``make feed-points``): 1.11 mV on VDD and 0.78 mV on VSS at typical.
- The four-state reset simulation (``make reset-x``) found s_axi_rid, rlast, rresp, bid and bresp unknown three
  cycles after reset with valid low, because the R and B registers loaded from unreset sources while idle. They now
  load only with a beat (commit a1a19fe).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-1
     - after the fixes (route-3)
   * - shift recovery at slow
     - -0.238 ns
     - not timed (resets held)
   * - shift setup at slow
     - +3.48 ns
     - +4.00 ns
   * - IR drop, worst rail
     - 1.10 mV, fed over whole straps
     - 1.40 mV, fed at the crossings
   * - control outputs unknown after reset (reset-x)
     - 5
     - 0
