=====================================================================
Second closure run: the flow against the mean clock arrival, with ECO
=====================================================================

We took a clean clone of ``c3c79c8`` into a fresh build folder, seeded with
the closure run's library views, synthesis, floorplan and placement. Their
inputs had not changed, so make reused them, and ``make route`` redid the
clock tree (the flow's skew reports had changed), global route, with the port
registers balanced against the mean clock arrival of all the clock's
registers, and detailed route. The ECO stage, the final stage, the GDS and
sign-off then ran by ``make signoff`` at ``225cc0a``, which changes only the
ECO stage, the final stage's input and records after ``c3c79c8``, so every
stage of this run is the flow at ``225cc0a``.

Flow
====

Times are wall-clock at eight threads (the ECO's router at twelve). The
detailed route waited 51 minutes, paused, while the ECO test on the closure
run's layout held the memory; the time below leaves that out.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS (ps)
     - hold FF (ps)
     - clk port register skew, SS / TT / FF (ps)
     - notes
   * - clock tree
     - 9 min
     - -3.1
     - +5.9
     - 74.7 / 54.2 / 42.7 (placement parasitics)
     - the same tree as the closure run's
   * - global route
     - 26 min
     - -16.4 (39 endpoints)
     - +8.2
     - 47.2 (2 over) / 40.5 / 36.6
     - no pin over slew; 25 late branches moved, leaf delay on 59, 14 and 2
       leaves
   * - detailed route
     - 106 min
     - -32.1
     - +2.5 (three corners in one session)
     - 51.5 at most, at the AXI write valid register
     - 19,027 violations after the first pass, then 1,693, 830, 4 and 0;
       peak 27.6 GB
   * - ECO repair
     - 11 min
     - +4.1 on the old parasitics
     - +10.0
     - seven registers moved one stage up, none left over 42.5
     - 421 cells inserted (411 hold buffers, 7 slew, 3 to split loads), 7
       resized, 46 Vt swapped; 1,483 nets to reroute
   * - ECO route (kept wires, scan enable nets rerouted)
     - 83 min
     - see final
     - see final
     - see sign-off
     - 1,852 nets routed (218 of them scan enable nets), 82,655 kept, 301
       of those changed by the router; pin access 7 min, then 7,620, 1,174,
       896, 7 and 0 violations; peak 30.4 GB
   * - final, extracted (one corner a session)
     - 2 min, then 6 timing sessions
     - -4.5 (6 endpoints, -20.4 ps in all)
     - -1.4 (4 endpoints; TT +13.8)
     - 40.8 / 28.9 / 24.2, none over
     - 58 pins over the slew limit at every corner, all on one net

The global-route figures are the stage's one-corner sessions and equal the
closure run's trial on the same tree. The routed and ECO repair figures come
from the ECO repair step's session, which loads SS, TT and FF with the
extracted SPEF; its port register offsets are the same measurement as the
SDC's (``::clock_arrival``), per corner.

The final row comes from ``make final``'s six sessions (one mode and corner
each, the final SPEF, as sign-off times the layout) and, for the port
register skew, from one session per corner on the same database and SPEF
with the SDC's measurement: the mean clock arrival read 346.4, 256.7 and
206.2 ps, and the port registers lay from 13.6 ps early to 40.8 ps late at
SS (the fill unpacker's third output entry), 28.9 ps late at TT and 24.2 ps
late at FF.

Sign-off
========

``make signoff`` ran ``signoff run signoff/rpe.toml --record`` at ``-j 8``
(46 minutes)::

    OPEN  electrical   7 of 13 items passed, 1072 s
    OPEN  slack        33 of 36 items passed, 1078 s
    FAIL  clocks       16 of 17 items passed, 2760 s
    SIGNOFF FAIL rpe (not signed off): 25 passed; failed: clocks; open: slack, electrical

The one clocks item that failed is the pending list itself: "nothing fails
under the pending row rpe:clocks: remove the row". The port register skew
passed at every corner (40.8 ps at SS at
``u_fill_unpacker.out_entry[2].entry_beat[5]``, 28.9 ps at TT, 24.2 ps at
FF, against 45.5 ps, none of 2,057 registers over), and the clock pins' slew
at TT read 55.0 ps against 60 ps. The row is removed. Sign-off's slack and
slew figures equal the flow's final sessions below to the tenth of a ps:
setup func SS -4.492 ps, hold func and shift FF -1.446 ps, output setup SS
+2.1 ps, slew 0.4729 ns at ``place9059/A``. IR drop read 11.2 mV (1.77%) on
VDD and 9.94 mV (1.58%) on VSS, power 52.0 mW on the workload at SS, and
the bench, coverage (99.74% lines, 99.48% branches), mutants (26 of 30, 18
of 20), DRC, LVS, routing, equivalence and gate simulation passed.
``make own-checks`` ran after it. When this record was written, ir-scaled
and slvt-share had passed (SLVT 3,615 of 83,556 cells, 4.3%), check-outline
had failed on the synthesized utilization alone (56.12%, listed), and the
clock tree figures, the four-state check and the scan shift simulation had
not ended; their results were not read.

What the ECO left
=================

The ECO closed the port register skew and most of the setup miss, but its
rerouting opened three misses that the repair, which ran on the parasitics
of the routing before it, could not see:

- Setup at SS, -4.5 ps on 6 endpoints: ``axi_wready`` into the AXI write
  data registers (``axi_wdata[58]`` to ``[63]`` and ``[112]``), an input
  budget that counts from the mean clock arrival. The repair had left this
  endpoint at +4.1 ps, short of its 10 ps margin (14 endpoints under it).
- Hold at FF, -1.4 ps on 4 endpoints: the spill packer's page close
  registers into the descriptor table's macro pins, and one fill unpacker
  register into the writeback's fetch flag.
- Slew on 58 pins at SS, TT and FF, worst 0.473 ns against 0.32 ns: all on
  ``net9059``, which a BUFx6f (``place9060``) drives to 60 gates. The ECO
  rerouted it because its M1 or M2 shapes crossed a new or moved cell; its
  wire grew from 32.4 fF in the routed SPEF to 40.9 fF in the final SPEF.
  No pin was over the limit on the routed layout.

Worst setup path, func SS (``final_func_SS_setup.rpt``); the ECO's hold
buffers on the ``axi_wready`` input cost 67 ps of it::

    Startpoint: axi_wready (input port clocked by clk)
    Endpoint: u_writeback.axi_wdata[59]_reg
                          369.9  369.9   clock network delay (propagated)
                          455.0  824.9 ^ input external delay
         1    2.4    9.5   16.8  848.1 ^ hold20309/Y (BUFx6f_ASAP7_75t_SL)
         2   20.0   18.1   15.7  863.9 ^ input319/Y (BUFx12f_ASAP7_75t_SL)
         1   10.3   19.3   50.1  913.9 ^ hold20310/Y (BUFx12f_ASAP7_75t_SL)
        ...
                    18.6    0.0 1173.0 ^ u_writeback.axi_wdata[59]_reg/D (SDFHx1_ASAP7_75t_R)
                          323.8 1232.8   clock network delay (propagated)
                                  -4.5   slack (VIOLATED)

Worst hold path, func FF (``final_func_FF_hold.rpt``)::

    Startpoint: u_spill_packer.page_close_dwords[4]_reg
    Endpoint: u_desc_mgr.desc_table.u_macro
     207.0  207.0   clock network delay (propagated)
      21.9  280.3 ^ hold20602/Y (BUFx2_ASAP7_75t_R)
      13.3  320.4 v u_desc_mgr.desc_table.u_macro/wd_in[4] (fakeram_256x64)
     277.7  277.7   clock network delay (propagated)
      50.0  321.8   library hold time
              -1.4   slack (VIOLATED)

Worst slack of each mode and corner (``final.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - -4.5
     - +19.5
     - +93.3
     - +13.8
     - +143.3
     - -1.4
   * - shift
     - +620.1
     - +19.5
     - +717.4
     - +13.8
     - +770.5
     - -1.4

Port register clock offsets from the mean clock arrival, by interface (one
session per corner on ``final.odb`` and ``final.spef``):

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival (ps)
     - west, 1,383 registers (ps)
     - east, 675 registers (ps)
   * - SS
     - 346.4
     - -13.6 to +40.8
     - -8.6 to +34.4
   * - TT
     - 256.7
     - -8.8 to +28.9
     - -9.2 to +28.4
   * - FF
     - 206.2
     - -6.7 to +24.2
     - -9.4 to +24.2

A second repair round on the final parasitics (slew first, then hold at FF)
is the next step; each round's routing takes about 75 minutes.
