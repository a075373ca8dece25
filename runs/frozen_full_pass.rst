===========================================
Frozen RTL: routed layout and whole sign-off
===========================================

We took the frozen RTL (``TRACKER_DEPTH`` 16, outline of ``ee15541``)
through every stage with ``make gds`` at eight threads, on the flow scripts of
``33a784d``, and then ran ``make signoff`` at ``ce7343c``, whose changes since
touch only the Makefile's sign-off target and the four-state check. Synthesis,
floorplan, placement and the clock tree came from the earlier run of the same
scripts and were not redone, since their stage hashes matched. Global route took
35 minutes with the shift-mode hold repair, detailed routing 113 minutes (a
trial ECO shared the machine for part of it), and the whole sign-off 48
minutes at ``-j 8``.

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
     - -0.9
     - -0.002
     - not read
     - ideal
     - 12,916 um2 with macros, 54%
   * - clock tree
     - -20.8
     - -0.04
     - +6.2
     - 50.1
     - worst path ``axi_wready`` to the writeback's data clock gate
   * - global route
     - -89.3
     - -11.9
     - +8.6
     - 55.8
     - no overflow; 1,836 hold buffers in the first repair, then shift
       hold -34.4 to +10.0 ps
   * - detailed route
     - not read
     - not read
     - not read
     - not read
     - 17,448 violations after the first pass, 1,635, 799, 8, 1, 1, then 0
   * - final, extracted
     - -55.9
     - -1.18
     - +1.6
     - 51.2
     - 14,117 um2 with macros, 58.9%, 522,845 um of wire

The flow's reports time both corners in one session. Sign-off, one corner at
a time, read setup 25 ps better and hold 14 ps worse than the final report.

Congestion at global route, after the layer derating (M2 0.6, M3 0.4, M4 0.2,
above 0.1)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        259460   148815     57.36%         0
    M3        575940   290257     50.40%         0
    M4        582262   192638     33.08%         0
    M5        674045   139730     20.73%         0
    M6        531724    97541     18.34%         0
    M7        474098     8567      1.81%         0

Sign-off
========

``SIGNOFF FAIL``. Nineteen checks passed, among them bench (all runs), coverage,
equivalence, gate simulation, the RTL comparison, structure, crossings,
placement, macros, grid, routing (no open, short or rule violation), IR drop,
DRC (no error beyond the stock markers), LVS, power, corners, parasitics, SDC,
constraints and exceptions. Six checks failed only on pending rows that no
longer had a miss under them (gate simulation, structure, crossings, IR, the
two fill goals and the record), and those rows have been removed. Every
other check that failed stands on a pending row, so the verdict turns on these
rows alone, but no run has shown ``SIGNOFF OPEN`` yet. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack, setup func SS
     - -30.6 ps, ``axi_wready`` to ``u_writeback.u_data_gate`` (ENA); 15
       endpoints, 0.204 ns in all
     - the gate's clock arrives at 173 ps, 193 ps ahead of the reference
       register (366 ps) that the input budget counts from, and the port
       net carries 16.5 fF (66 ps) because the port buffer sits toward its
       loads; the tracker entries' gates behind ``axi_bid`` are next
   * - slack, output setup func SS
     - -35.4 ps at ``axi_wdata[227]``
     - the W data register, clocked 26 ps after the reference, and then an
       INVx1 each drive about 15 fF of wire toward the east edge (182 and
       172 ps)
   * - slack, hold func FF and TT
     - -12.3 ps from ``spill_data[250]`` to
       ``u_spill_packer.spare_data[250]``, 265 endpoints, 1.29 ns in all;
       -1.3 ps at TT
     - the spare line's gated tree clocks it at 264 ps against a reference
       of 189 ps; the flow's two-corner hold repair saw +1.6 ps
   * - clocks, port register skew
     - 76.3 ps at SS, 61.5 at TT, 53.2 at FF (bar 45.5 ps); 711 of 2,783
       port registers over at SS
     - ``u_spill_packer.head_last`` at 418 ps against a mean of 342 ps,
       while free registers such as ``u_writeback.address_credit`` sit near
       292 ps; the tree leaves gated branches about 100 ps behind free ones
   * - electrical, slew
     - 49 pins over at SS, worst 0.390 ns (bar 0.32 ns)
     - two BUFx5 placement buffers, each driving 31 NOR2 select pins of the
       fill unpacker's rotate (``u_fill_unpacker.beat_data``); the global
       route report already showed them at 0.39 ns
   * - mutants
     - 25 of 30 (bar 26), unchanged
     - the survivors listed in signoff/pending

Worst paths by mode and corner (sign-off's timing reports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - -30.6, ``axi_wready`` to ``u_writeback.u_data_gate`` ENA
     - +20.9, ``spill_last`` to ``u_spill_packer.head_last``
   * - func TT
     - +93.3, same path
     - -1.3, ``spill_last`` to ``u_spill_packer.head_last``
   * - func FF
     - +155.5, ``axi_awready`` to ``u_writeback.address_credit[2]``
     - -12.3, ``spill_data[250]`` to ``u_spill_packer.spare_data[250]``
   * - shift SS
     - +598.5, ``u_apb_regs.req_address[0]`` to ``access_address[0]``
     - +34.2, ``u_writeback.fetch_mask[3]`` to ``buffer_entry[0].mask[3]``
   * - shift TT
     - +703.2, same path
     - +13.9, ``u_desc_mgr.page_addr[16]`` to ``rd_req_addr[26]``
   * - shift FF
     - +759.4, same path
     - +1.6, ``u_writeback.reader_line[6]`` to the spill staging read address

Power on the workload was 49.5 mW at SS.

IR drop
=======

The grid fix from the first layout held. At 1.0 times peak, VDD dropped
1.75% (11.0 mV) and VSS 1.51% (9.5 mV), against 3.29% on VDD before. The worst
VDD node is now the launch table's own pin, and the rail beside the descriptor
table no longer stands out::

    VDD  u_desc_mgr.launch_table.u_macro  M1   80.83  12.96  11.00 mV
    VDD  macro_clock_buffer_2             M1  105.57  33.75   9.01 mV
    VSS  macro_clock_buffer_2             M1  105.57  34.02   9.50 mV
    VSS  FILLER_118_1917                  M1  105.38  34.02   9.47 mV

The maps below show the worst node in each 1 um square, blue at no drop and
red at 15.1 mV (2.4% at 1.0 x, which is 3% at 1.25 x). They are made by
``make ir-picture`` (flow/scripts/ir_map.py) from sign-off's node voltages.
The blue spots lie under the bumps of each rail. The white areas are the
macros, each of which sign-off lists as one node (the dots inside them).

.. image:: ir_vdd.png
   :alt: VDD drop map

.. image:: ir_vss.png
   :alt: VSS drop map

Own checks
==========

``make own-checks`` on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR drop at 1.25 x peak (``ir-scaled``)
     - pass: VDD 13.75 mV (2.18%), VSS 11.88 mV (1.89%), bar 18.9 mV
   * - SLVT share
     - pass: 4.1% of 79,990 cells
   * - outline
     - pass: core 141.264 x 169.560 um (1.2003), 54.19% at synthesis,
       58.94% final
   * - clock tree
     - figures only: clk at SS 297 / 366 / 448 ps (min, mean, max), spread
       150 ps, at FF 170 / 216 / 274 ps; register pin slew 51.2 ps at SS and
       135.8 ps inside the tree
   * - four-state reset simulation
     - pass: 14 control outputs known in each of 3,000 cycles, on the
       routed netlist
   * - scan shift simulation
     - pass: all eight chains shift, 1,698 and six of 1,697 flops on
       ``clk``, 300 on ``pclk``

Next
====

Each miss has a cause in the layout, not in the RTL. The port buffers must
stand at their pins, the early free registers on port paths need delay at
their leaves (or the gated branches a shallower tree), and the input paths
into clock gates need gates that are clocked later, which means cloning the
writeback's data gate and the tracker entries' gates close to their registers.
The clock-tree estimates at placement did not show the spread that routing
gave (port registers within 42 ps of their mean there), so these are judged on
routed or globally routed parasitics. A post-route repair that adds buffers
crashed OpenROAD's resizer (``stitchTrees``, during buffer removal) on a
routed database; sizing and Vt swaps alone ran.
