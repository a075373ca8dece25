=============================
Pitohui-RPE hand-off views
=============================

The chip team receives the ``rpe`` block as a set of views written from the
final database of one routed run. ``make views`` writes them into
build/views (build/views/NAME for ``FINAL=build/NAME``), and ``make
views-check`` compares each one with the design it came from. A view is
handed off only with its check passing on the same database.

The views below were built from the release 1.0 run (flow of ``37178a1``,
final stage and sign-off at ``dda964c``). Sign-off's figures for that run
are in runs/signoff.csv and in Release run: the changed RTL, routed and
signed off. That layout was not signed off, and the timing and clock
misses listed there travel with these views. The tree repair run's layout
(runs/tree_repair_run.rst), which is signed off, has no views yet.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 30 28

   * - View
     - File
     - Corner
     - Made by
     - Rests on
   * - layout
     - ``rpe.gds``
     - any
     - a copy of the streamed GDS (``make gds``)
     - sign-off's DRC and LVS of that file; the macros are empty cells,
       since the kit has no layout for them
   * - abstract
     - ``rpe.lef``
     - any
     - ``write_abstract_lef -bloat_occupied_layers``, with the supply pins
       cut down to the M9 straps under the bumps (flow/views/abstract.tcl)
     - the final database and the bump map
   * - timing model
     - ``rpe_SS.lib``, ``rpe_FF.lib``
     - SS, FF
     - ``write_timing_model`` in one session per corner, on the extracted
       parasitics, from the functional integration SDC of that corner less
       its ``set_driving_cell``, with the clock-to-output tables timed again
       flat at each of their loads (flow/views/timing_model.tcl)
     - the macros' typical-only Liberty, without the SDC's derates:
       **estimate**
   * - netlist
     - ``rpe.v``
     - any
     - a copy of the final netlist, with the scan chains and without
       fillers and taps
     - sign-off's equivalence check of the same netlist
   * - parasitics
     - ``rpe_SS.spef``, ``rpe_FF.spef``
     - SS, FF
     - ``extract_parasitics`` with the platform's rules, once per corner
     - ASAP7's single set of extraction rules, so the two files are equal
   * - constraints
     - ``rpe_func_SS.sdc``, ``rpe_func_FF.sdc``, ``rpe_shift_SS.sdc``,
       ``rpe_shift_FF.sdc``
     - SS, FF
     - the project's SDC of each mode with every port budget counted from
       the clock port (flow/views/integration_sdc.tcl)
     - the routed clock tree at that corner; the macro latencies in it are
       **estimates**
   * - bump map
     - ``rpe_bumps.csv``
     - any
     - a copy of the committed map
     - the outline of the frozen RTL
   * - IR drop
     - ``rpe_ir.rpt``, ``rpe_ir_vdd.png``, ``rpe_ir_vss.png``
     - SS
     - sign-off's drop per rail at 1.0 times peak power and the drop
       scaled to 1.25 times (flow/checks/ir_scaled.py), with the maps of
       sign-off's node voltages
     - the specification's 3 mW for each macro in place of a macro power
       model: **estimate**

Every figure timed through a macro rests on the typical-only views and on
the kit's placeholder SRAM LEFs (``fakeregfile_128x64``,
``fakeram_256x64``, ``fakeram7_128x64``), so it is an estimate until the
real memories' views replace them.

Constraints for integration
---------------------------

The project's SDC counts every port budget from the mean clock arrival at
the block's registers. It finds that arrival with ``at_mean_arrival``, which
names a register inside the block as ``-reference_pin``. A chip-level tool
cannot use such a pin, so the integration SDC replaces each reference with
numbers. The register's late arrival is added to every ``-max`` delay and
its early arrival to every ``-min`` delay, because that is how OpenSTA reads
a reference pin. The west inputs, for example, read

.. code-block:: tcl

   set_input_delay -clock clk -max [expr {360 + $core_clock_late}] $west_inputs
   set_input_delay -clock clk -min [expr {0 + $core_clock_early}] $west_inputs

with ``core_clock_late`` and ``core_clock_early`` set at the top of the file
to the reference register's arrivals at that corner. Outputs subtract the
arrival instead. The reference register can differ between corners, so each
corner has its own file. The SDC otherwise keeps the project's clocks,
uncertainty, derates, drivers, loads and exceptions, and it ends with
``set_propagated_clock``.

Abstract
--------

Signal pins are the layout's own pin shapes (M4 on the west and east edges,
M5 on the north edge). The stock abstract would list every supply shape from
M1 to M9 as pin, so the VDD and VSS pins are reduced to the rail's own M9
straps inside each 16 um pad of the bump map. Obstructions cover the whole
block on M1 to M9, because M8 and M9 carry the block's own mesh.

Timing model
------------

The models cover functional mode. ``write_timing_model`` counts the driving
cell of an input into every arc from it, the clock port's too, so the models
are written from an SDC without ``set_driving_cell``. Their arcs then hold
for an ideal transition at the pins. Each corner is written in a session of
its own, since with several corners loaded the fast model gets the slow
corner's clock-to-output. The setup and hold constraints are single values,
and the clock-to-output arcs are tables over the output load.

``write_timing_model`` also sets the SDC's derates aside, so the arcs are
the corner's plain delays. The chip applies its own OCV derates to them, and
the 10% that the project puts on the typical-only macros is missing from
paths through a macro.

``write_timing_model`` builds a clock-to-output table from the arrival at
the pin and the port buffer's own Liberty table, read at each of the table's
loads as if the buffer drove that load alone. The block's wire from the
buffer to the pin goes onto the output pin as its capacitance, which OpenSTA
adds to the chip's load, but the wire's resistance is lost, and a tool that
leaves out an output pin's capacitance loses the whole wire. At SS this made
``axi_awaddr[47]`` (0.95 fF of wire) 3.13 ps fast when the table was read at
the chip's load alone and 0.66 ps fast with the pin's capacitance added.
flow/views/timing_model.tcl therefore times every clock-to-output table
again on the extracted parasitics, with the table's load set on every output,
and gives the output pins a capacitance of 0. Each value is then the late
arrival at the pin with the chip's load at the pin, wire included. The SPEF
is read again after each ``set_load``, because ``set_load`` on a port drops
the parasitics of its net. The seven loads take each model session from
about 1 to about 6 minutes at three threads.

Each arc has one table, which a timer reads for hold as well as for setup,
and the early and late arrivals at an output differ by about 10 ps on a
single path (early timing uses the smaller pin capacitances) and by up to
206 ps at FF where the shortest path takes another route (``fill_data[0]``).
The two models therefore serve different checks. The SS model is the setup
view, whose clock-to-output tables hold the latest arrival. The FF model is
the hold view, whose tables hold the earliest arrival, so the chip must time
hold on ``rpe_FF.lib`` and setup on ``rpe_SS.lib``. With the late arrivals
the fast model had read hold better than the layout on every sampled output.

Checks
======

``make views-check`` runs every check below, and ``make
views-check-selftest`` hands each check one bad input that it must refuse.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - View
     - Check
     - Bad input of the self-test
   * - layout
     - same bytes as the final GDS, the same SHA-256 as sign-off recorded
       for ``files.gds``, and sign-off's DRC and LVS passed
     - the byte in the middle of the file inverted
   * - abstract
     - read into an empty top: size equal to the die, every signal pin with
       the layout's name, direction, layer and rectangles, every supply
       shape on M9 within its rail's strap and pad, every bump reached, and
       the core obstructed on M1 to M7
     - ``spill_valid`` moved 0.216 um along its edge
   * - timing model
     - setup and clock-to-output arcs of 49 ports on the west, east and APB
       interfaces against flat timing of the final database at the same
       corner, with the derates and the uncertainty set aside as the model
       does, within 2 ps. The tables are read at 5.76 fF plus the pin's own
       capacitance, as a timer reads them. The FF model, the hold view,
       has its hold arcs compared (failing only where the model's is lower)
       and its clock-to-output tables compared with the minimum delays in
       place of the maximum ones
     - the ``axi_wready`` setup 10 ps short at SS, and its hold 10 ps short
       at FF
   * - netlist
     - same bytes as the netlist that sign-off wrote from the same database
       for its equivalence check, which passed
     - one buffer resized
   * - parasitics
     - equal to sign-off's parasitics of that corner apart from the date
       line, with the same database
     - one net's total capacitance changed
   * - constraints
     - every port's setup and hold slack, rise and fall, within 0.1 ps of
       the slack under the project's SDC, each read in a session set up the
       same way, and no inner pin, cell or net named
     - the west input budget cut from 360 to 340 ps
   * - bump map
     - every feed point of sign-off's IR run under a pad of its own rail,
       every pad with a feed point, bumps on the 50 um grid in a
       checkerboard
     - the first bump put on the other rail
   * - IR drop
     - each rail's figures equal to sign-off's ir check on the same
       database, and both maps written
     - the VDD drop raised by 10 mV

Results
=======

``make views`` and ``make -k views-check`` ran on the fourth closure run's
final database, the signed-off layout (runs/fourth_closure_run.rst), and
the two timing models and their check were made again there with the hold
view in place. Every check passes. The timing model's two self-tests ran on
these views, and each refused its bad input. The other checks' self-tests
ran on the release run's views, where each check refused its bad input, and
were not repeated here. These figures will be replaced by those of the
release 1.1 run's views.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Figures
   * - layout
     - pass
     - same bytes as the final GDS, SHA-256 ``2058374e5b45...`` as sign-off
       recorded, DRC and LVS passed
   * - abstract
     - pass
     - 1,393 signal pins with 1,393 shapes equal to the layout's; VDD 12 and
       VSS 14 shapes, each on its rail's M9 straps or pads, each rail under
       6 of 6 bumps; M1 to M7 obstructed over the core
   * - timing model, SS
     - pass
     - 48 setup arcs and 50 clock-to-output arcs within 0.01 ps
   * - timing model, FF
     - pass
     - 48 setup arcs, 48 hold arcs and 50 minimum clock-to-output arcs
       within 0.01 ps
   * - netlist
     - pass
     - same bytes as sign-off's netlist of the same database, equivalence
       passed
   * - parasitics
     - pass
     - both corners equal to sign-off's apart from the date line
   * - constraints
     - pass
     - functional mode 5,428 slacks of 1,391 ports at each corner, shift
       mode 76, largest difference 0.01 ps
   * - bump map
     - pass
     - 12 bumps (6 VDD, 6 VSS) from (36.0, 9.0) um, 16 um pads, all 61 of
       sign-off's feed points under their rail's pads
   * - IR drop
     - pass
     - VDD 11.00 mV at 1.0 x and 13.76 mV at 1.25 x, VSS 9.08 and 11.35 mV,
       as sign-off's run

The clock-to-output tables agree with flat timing to the rounding at both
corners because they are flat timing's own arrivals on the block's
parasitics (section Timing model), so for them the check shows that the
tables were written and are read as a timer reads them, not that an
independent model agrees. The setup and hold arcs come from
``write_timing_model`` itself and agree to the rounding as well, which shows
that the model and the flat sessions time the same database with the same
constraints. Before the hold view, the fast model's clock-to-output tables
held the late arrivals and read 4.5 to 206.2 ps later than the earliest
arrival on all 50 sampled outputs.

Not checked:

* the SS model's hold arcs and the FF model's maximum clock-to-output
  delays, since each model serves one side;
* any model of shift mode or of the typical corner, since none is written;
* antenna values. ``write_abstract_lef`` has no option for them (its only
  options set the obstruction bloat) and writes no antenna area on a pin,
  and the ASAP7 LEFs carry none for it to pass on, so nets that cross the
  block's edge can break the antenna rule in the chip's GDS unseen;
* the drop maps beyond being PNG files written from sign-off's node
  voltages;
* the integration SDC against a chip-level tool other than OpenSTA. Its
  check reads the SDC in the same kind of session as the source SDC, so an
  error common to both would not show.
