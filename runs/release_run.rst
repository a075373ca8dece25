==========================================
Release run: the changed RTL, routed and signed off
==========================================

We took a clean clone of ``37178a1`` into a fresh build folder and ran
``make signoff`` at eight threads. That commit carries every RTL change
after freeze (Pitohui-RPE plan, Changes after freeze), the kept head entry of
the writeback's read-ahead buffer included, and the rebuilt clock tree and
global-route stage. Sign-off's verdict is SIGNOFF OPEN: 25 checks pass, and
setup at SS, port register skew at SS and slew on four pins at FF stay open,
each on the pending list with its figure and cause. The block is not signed
off.

Two faults stopped the first two sign-off attempts on the same layout, and
each was fixed before the next:

1. ``final.v`` could not be read. Yosys stopped in the rtl, structure,
   crossings and equiv checks with::

       final.v:302695: ERROR: Cannot add cell `\port_delay_1_0' because a
       signal with the same name was already created

   The global-route stage named the nets of its port leaf delay buffers and
   slow clock pin buffers after the buffers, and Verilog gives a module's
   nets and instances one name space. ``1ed00bc`` renames such nets in the
   final stage (205 nets here), and the global-route stage now names them
   apart at the source for later runs.
2. The structure check failed on an allowance that matched nothing:
   ``axi_awid[4]`` and ``axi_awid[5]`` were listed as constant outputs, but
   since the ID answered on B goes out on AW they come from ``axi_bid``.
   ``dda964c`` removes the entry.

The second attempt redid only the final stage and the GDS, since the earlier
stages' inputs had not changed. The third, at ``dda964c``, reused those and
ran the whole sign-off and the project's own checks. The commits after
``37178a1`` touch the final stage, the sign-off configuration, the pending
list, the ECO stage (which ``make signoff`` does not run) and documents
only.

Flow
====

Times are wall-clock at eight threads on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup SS (ps)
     - hold FF (ps)
     - clk port register skew SS (ps)
     - notes
   * - synthesis
     - 4 min
     - not timed
     - not timed
     - not built
     - 70,652 cells, 13,142 flops, 45 clock gates
   * - floorplan
     - 2 min
     - not timed
     - not timed
     - not built
     - 56.12% of the frozen core
   * - placement
     - 19 min
     - -3.0
     - not read
     - ideal clocks
     - TNS -4.1 ps
   * - clock tree
     - 10 min
     - -3.1
     - +5.9
     - 69.6
     - clock pin slew 50.2 ps
   * - global route
     - 24 min
     - -5.3 (33 endpoints, writeback clock-gate enables)
     - +8.2
     - 51.0
     - no pin over slew, shift hold -38.7 to +10.0 ps
   * - detailed route
     - 118 min
     - not read
     - not read
     - not read
     - 19,420 violations after the first pass, then 1,787, 932, 11, 2, 2
       and 0; peak 27.2 GB
   * - final, extracted (one corner a session)
     - 5 min
     - -47.0 (87 endpoints, -0.90 ns in all)
     - +1.3
     - see sign-off
     - 530,669 um of wire, 4 pins over slew at FF

The global-route columns are the one-corner sessions of ``grt.rpt``. The
final figures are ``make final``'s, which equal sign-off's.

Sign-off
========

``signoff run signoff/rpe.toml --record`` took 47 minutes at ``-j 8``::

    OPEN  electrical   11 of 13 items passed, 1005 s
    OPEN  slack        34 of 36 items passed, 1009 s
    OPEN  clocks       15 of 16 items passed, 2816 s
    SIGNOFF OPEN rpe (not signed off): 25 passed; open: slack, clocks, electrical

Lock, size, structure, placement, design, grid, LVS, crossings, parasitics,
corners, bench, coverage, macros, equivalence (the inverted output registers
included), power, DRC, gate simulation, routing, IR, RTL, exceptions,
constrained, SDC, mutants and goals pass.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - frozen layout (``ce7343c``)
     - this run
   * - setup, func SS
     - >= 0
     - -35.4 ps
     - -47.0 ps (82 endpoints, 0.87 ns in all)
   * - output setup, func SS
     - >= 0
     - -35.4 ps
     - -13.1 ps (5 endpoints)
   * - hold, func FF and TT
     - >= 0
     - -12.3 ps, -1.3 ps
     - +1.3 ps, +9.4 ps
   * - shift mode, setup SS and hold FF
     - >= 0
     - +598.5 ps, +1.6 ps
     - +618.1 ps, +3.8 ps
   * - clk port register skew, SS, TT, FF
     - 45.5 ps
     - 76.3, 61.5, 53.2 ps
     - 57.6 (555 of 2,057 over), 40.9, 36.7 ps
   * - clock pin slew, TT
     - 60 ps
     - 51.2 ps
     - 40.2 ps
   * - pins over the 0.32 ns slew limit
     - 0
     - 49 at SS, 39 at TT and FF
     - 4 at FF (0.3206 ns), none at SS and TT
   * - IR drop at 1.0 x, VDD and VSS
     - 2.4%
     - 11.00 mV, 9.50 mV
     - 11.18 mV (1.77%), 9.96 mV (1.58%)
   * - power on the workload at SS
     - recorded
     - 49.5 mW
     - 52.3 mW (31.5 mW of it the ten macros)
   * - cells placed, cell area
     - recorded
     - 79,990, 10,687 um2
     - 83,439, 11,332 um2 (61.6% with macros)
   * - bench, coverage, mutants
     - goals
     - 16 of 16, 99.7% and 99.5%, 26 of 30 and 18 of 20
     - 16 of 16, 99.74% and 99.48%, 26 of 30 and 18 of 20

The setup misses and the slew misses share one cause. The fill unpacker's
rotate select from ``stage_beat[14]`` leaves a single BUFx12f
(``place9306``) that drives 105 gates, 85.5 fF spread across the 256-bit
lane::

      105   85.5   41.4   33.1  539.9 v place9306/Y (BUFx12f_ASAP7_75t_SL)
        1    0.4   64.6  155.3  695.1 ^ _078401_/Y (NAND2x1_ASAP7_75t_R)
        ...
                             -47.0   slack (VIOLATED)

Global route read the same paths at -5.3 ps and the net's far pins inside the
slew limit with the 15% margin. The spill packer's pick select into the
residue lanes misses by up to 27 ps in the same way.

The port register skew at SS ends at ``u_fill_unpacker.out_entry[2]``, late
at 405.9 ps against a mean of 348.3 ps. Global route read the spread at 51.0
ps with the W strobe registers at the early end, and its mean is not the one
sign-off computes, so the balancing on global-route parasitics does not
carry over to the routed clock nets one for one.

Own checks
==========

``make own-checks`` ran after the sign-off, and ``make signoff`` ended with
exit status 2 because the outline check failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``ir-scaled``
     - pass: VDD 13.97 mV (2.22%), VSS 12.45 mV (1.98%) at 1.25 x, limit
       18.9 mV
   * - ``slvt-share``
     - pass: 3,673 SLVT of 83,439 cells (4.4%), limit 35%
   * - ``check-outline``
     - fail: synthesized utilization 56.12% against 54% +-1 (listed as
       ``utilization``); height ratio 1.2003 and die margins pass
   * - ``clock-tree``
     - figures only: clk insertion 325 to 453 ps at SS and 190 to 268 ps at
       FF over 12,842 flops, worst clock pin slew 55.3 ps at SS (a fill
       unpacker gate), worst tree pin 97.8 ps at SS (a leaf buffer input)
   * - ``xcheck``
     - pass: 14 control outputs known in each of 3,000 clk cycles after
       reset, APB first and in the four core-first cases
   * - ``scan-sim``
     - pass: every chain shifts, 13,142 flops on eight chains (four of
       1,835 and three of 1,834 on clk, 300 on pclk)

What was not run
================

The ECO stage (``make eco``) is not part of ``make signoff`` yet, because
its routing has not ended clean (ECO stage on the routed layout, final
timing), so the final stage starts from the routed database and nothing
repaired the misses above after routing.
