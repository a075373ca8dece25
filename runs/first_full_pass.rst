================================
First routed layout and sign-off
================================

We took the RTL of commit ``5822995`` (before the launch look-ahead in fill
staging and the registered AW event in the descriptor manager) through every
stage with ``make gds`` at eight threads, and ran the whole sign-off on it with
``signoff run signoff/rpe.toml`` (the bench of the same commit). The flow took
178 minutes, 76 of them in detailed routing. The GDS step first failed because
KLayout could not tell the format of ``final.gds.partial``; the partial file is
now named ``final.partial.gds``, and the GDS was streamed again from the same
DEF.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - TNS (ns)
     - hold FF (ps)
     - clock pin slew (ps)
     - notes
   * - placement
     - -9.6
     - -0.01
     - not read
     - ideal
     - 9,379 um2 of cells, 53.46%
   * - clock tree
     - -60.1
     - -9.6
     - +4.5
     - 50.1
     - worst path ``axi_awready`` to ``u_desc_mgr.state[242][0]``
   * - global route
     - -91.6
     - -41.8
     - +8.1
     - 55.7
     - no overflow; worst path ``fill_ready`` to ``u_fill_unpacker.out_entry[0].data[168]``
   * - detailed route
     - not read
     - not read
     - not read
     - not read
     - 17,321 violations after the first pass, 1,453, 661, then 0
   * - final, extracted
     - -51.0
     - -5.7
     - +0.8
     - 50.2
     - 73,905 placed cells, 57.14%, 496,561 um of wire

The router converged without help from the lower-layer derating that the
global route script now applies (M2 0.6, M3 0.4, M4 0.2, above 0.1).

Sign-off
========

``SIGNOFF FAIL``, in 35 minutes at ``-j 8``. Equivalence, the RTL comparison,
placement, macros, grid, routing (no router marker), antenna, power, DRC (no
error beyond the stock markers), LVS (metal traced to the cell pins, since the
kit has no LVS deck), corners, parasitics and the SDC checks passed. Their
pending rows, which still described a placed-only layout, made them fail as
stale, and have been removed. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - bench, gatesim, goals
     - latency run fails: 63-dword one-record launches lost 70 fill cycles
     - the fill planner and unpacker spent three cycles at each launch switch;
       the launch look-ahead fixes it (all twelve runs pass, fill 1.000)
   * - slack, setup func SS
     - -51.6 ps, ``axi_awready`` to ``u_desc_mgr.state[181][0]``
     - the AW handshake wrote the state of all 256 descriptors; the
       page-writing event is now registered
   * - slack, setup shift SS
     - -3.58 ns, ``scan_en`` to ``u_spill_packer.tail_write_data[20]``
     - the copy of ``scan_en`` launched by ``pclk`` fell under the one-cycle
       ``pclk`` to ``clk`` bound meant for the handshake; the shift SDC now
       gives that copy one shift cycle (10 ns) and no hold check
   * - slack, hold shift FF
     - -41.7 ps (-56.1 ps at SS) from ``scan_in`` to each chain's first flop
     - functional mode never times those paths; a hold repair in shift mode
       now follows global route (-42.1 to +10.0 ps on this database)
   * - electrical
     - 51 pins over slew, worst 6.3 ns
     - one tie cell drove 139 constant outputs across the block; every
       constant pin now gets its own tie cell, and the eight ``scan_in`` ports
       get port buffers
   * - ir
     - VDD 3.29% (20.7 mV) at 1.0 x peak, bar 2.4%
     - see below
   * - clocks
     - port register skew 55.0 ps, bar 45.5 ps
     - ``u_fill_unpacker.out_entry[0]`` data flops clocked at 260 ps against
       a mean of 315 ps; open
   * - structure
     - 19 constant outputs, 46 unread inputs
     - low address bits, the top ARLEN bits, AWID bits above a 16-entry
       tracker, ``apb_paddr[1:0]``, bit 0 of BRESP and RRESP, reserved launch
       bits; now listed under ``[[allow]]`` with their reasons
   * - crossings
     - APB handshake registers not matched
     - the entries named RTL signals; they now name the netlist's registers
   * - mutants, coverage
     - not run, since the latency run failed
     - both run on the current RTL
   * - record
     - no ``runs/signoff.csv``
     - waits for a whole run with ``--record`` on the current RTL

Power on the workload was 49.0 mW (macros 31.5 mW, clock 5.1 mW, leakage
1.9 mW), close to the plan's estimate of 55 mW.

IR drop
=======

Almost every node stayed low. Of 389,474 VDD nodes all but 219 dropped less
than 7 mV, and VSS stayed under 9.7 mV. The 219 lay along one rail::

    macro_clock_buffer_0    M1   52.70  46.17  20.72 mV
    clkload151              M1   53.30  46.17  20.23 mV
    FILLER_163_1000         M1   55.89  46.17  18.35 mV
    _074356_                M1   70.20  46.17   8.02 mV
    u_writeback.axi_awlen[1]_reg  M1  118.12  46.17  4.47 mV

The drop falls linearly for 20 um along row 163, just above the descriptor
table's halo, so that rail met the straps only at x = 75 um. The core grid's
M5 straps started at y = 46.69 um, where the macro grid's 2 um halo ended,
half a micron above the first row that the 2 um placement halo leaves free.
The macro clock buffer that the clock script places beside the table's pins
sat at the rail's far end. The macro grids now reach only 1 um into the halo;
on the floorplan of the current RTL the M5 straps then put a via on that rail
every 5.4 um (x = 53.38, 58.78, 64.18 and 69.58 um). The whole drop has not
been measured again.

Own checks
==========

The project's own checks (``make own-checks`` with ``FINAL`` pointing at a
copy of this layout) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``
     - SCAN PASS: chains 0 to 6 on ``clk`` of 1,649 or 1,650 flops, chain 7
       on ``pclk`` of 300, every length and polarity as traced
   * - ``slvt-share``
     - 4,391 SLVT of 73,905 cells, 5.9%
   * - ``check-outline``
     - core 140.670 x 168.750 um, ratio 1.1996, 53.46% of the synthesized
       area (this layout predates the outline at freeze)
   * - ``clock-tree``
     - ``clk`` insertion 280 / 338 / 391 ps (min / mean / max) at SS and
       162 / 199 / 232 ps at FF; ``pclk`` 201 / 204 / 208 ps at SS; worst
       clock pin slew 50.3 ps at SS
   * - ``ir-scaled``
     - FAIL: VDD 25.9 mV (4.11%) at 1.25 x, VSS 12.1 mV (1.92%), bar 18.9 mV
   * - ``xcheck``
     - cannot run: Icarus 13 stops with an internal assertion while it
       elaborates ``rpe_fill_staging``

Not run
=======

The routed layout of the current RTL has not been built, so none of these
fixes has been through sign-off yet. ``runs/signoff.csv`` was not written.
