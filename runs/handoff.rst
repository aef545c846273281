Hand-off views of route-7
=========================

What ran
--------

``make handoff`` on ``6_final.odb`` and ``6_final.gds`` of route-7 (RTL
604ea9b), then ``make handoff-check`` and ``make handoff-check-fault``, each
with at most three OpenROAD sessions at a time (run handoff-1). The
hand-off took about 5 minutes, the checks 8 and the fault cases 7. The views land in
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``odtu_slice.gds``
     - the flow's GDS, with the eight SRAMs merged from the kit's GDS
   * - ``odtu_slice.lef``
     - abstract with pins by edge, obstructions on every layer except the
       keep-out corner
   * - ``odtu_slice.v``
     - final netlist without fill, tap and decap cells
   * - ``odtu_slice_<corner>.spef``
     - extraction with the kit's rules of that corner (max at
       ``ss_100C_1v60``, min at ``ff_n40C_1v95``)
   * - ``odtu_slice_<mode>_<corner>.lib``
     - Liberty timing model, six of them, for ``mode10g``, ``mode2g5`` and
       ``shift`` at both corners
   * - ``odtu_slice_<mode>.sdc``
     - the SDC of each mode as sign-off reads it
   * - ``odtu_slice.pins``, ``odtu_slice_pins.tcl``
     - pin order as a table (name, edge, order along the edge, layer,
       centre, size, position) and as ``place_pin`` commands

What changed and why
--------------------

The targets had been tried only on a small design. On odtu_slice four
things were wrong. The Liberty model was written for ``mode10g`` alone, so
the 2.5G and shift modes had no model. Both SPEFs came from one extraction
with the flow's pattern rules, although the kit has min, nom and max rules
for openRCX. The bloated abstract obstructed every layer across the whole
die, the keep-out included. The pin order gave no layer or size.

Each model is now written in a session of its own with only its corner's
libraries, from a run-time copy of the mode's SDC without
``set_driving_cell`` that the make target writes and checks. Each corner is
extracted with the kit's rules of that corner and the cut resistances
sign-off uses, and the result matches sign-off's extraction line by line.
The abstract's obstructions are written again as two rectangles per layer
that leave the keep-out corner open to the die's south and east edges.

The timing check found one more fault in the models. The SDC's clock arrival
queries (``at_mean_arrival``) leave each output net reduced with the SDC's
load on it. ``write_timing_model`` then took the loaded delay as the base of
every clock-to-output arc and added the load again from its table. The model
script now reads the SPEF again after the SDC, which drops those
reductions, as sign-off's own timing script does.

The layout check found that the rails of the row above the keep-out, and the
power vias on them, reach 0.24 um into it. The obstructions therefore reach
0.48 um into the keep-out at its north and west edges, and the open corner
is 2401.04 to 2924.68 um by 0 to 521.76 um.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Result
   * - ``handoff-check-layout``
     - LEF pins against the database, LEF pins against GDS pin shapes and
       labels on the same layer, pin order and ``place_pin`` commands against
       the LEF, obstructions on met1 to met4 and none in the open corner, no
       GDS shape in the open corner, the SRAM cell against the kit's GDS
     - 7 of 7 pass
   * - ``handoff-check-timing``
     - each SPEF against sign-off's extraction of its corner, then each
       model's setup, hold and clock-to-output arcs against OpenSTA on the
       routed database
     - SPEFs equal, late arcs within 0.008 ns, **fails** on the earliest
       clock-to-output of ``ahb_hreadyout`` in all six models
   * - ``handoff-check-top``
     - each model read by OpenSTA beside a small top with the block's ports
       and a register on each side of one pin per clock, under the mode's
       SDC. Every pin the reference timed must be timed through the model.
     - 6 of 6 pass, 629 pins, none untimed

The reference for the timing check times the same port paths on
``6_final.odb`` with the hand-off SPEF, the kit's libraries and the mode's
SDC, with propagated clocks and on-chip variation as sign-off times them,
less the driving cells and the derates that the model leaves to the chip
top. For each input, clock and edge it keeps the worst of data delay less
capture latency plus the check's time, and for each output the latest and
earliest arrival after the launching edge at the SDC's load. The models are
compared at the same load, read from their tables at the pin's own
capacitance plus the SDC's load.

The tolerance is 0.02 ns. The input arcs agree exactly, since both sides use
the same extraction and libraries. The clock-to-output tables add the load
through the driving cell's own table, which leaves out the wire between the
cell and the pin, and that costs up to 0.008 ns at the SDC's loads of 10 to
30 fF. The faults the check is there for move arcs by far more. The doubled
load moved the clock-to-output arcs by up to 0.32 ns. A model written with
the driving cells (see the fault cases) moves 1144 of the 1307 input arcs by
more than the tolerance, up to 0.61 ns, and every clock-to-output arc by
0.06 to 0.17 ns.

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs
     - Largest difference, ns
     - Earliest clock to output, model later by, ns
   * - ``mode10g`` ss, before the second SPEF read
     - 1911
     - +0.317 (``lo_rx_data[47]``)
     - not judged
   * - ``mode10g``, ``mode2g5``, ``shift`` at ss
     - 1911 each
     - -0.008 (``lo_rx_data[27]``)
     - 0.909 (``ahb_hreadyout``)
   * - ``mode10g``, ``mode2g5``, ``shift`` at ff
     - 1911 each
     - -0.005 (``lo_rx_data[20]``)
     - 0.318 (``ahb_hreadyout``)

Lines from the reports::

   PASS gds_macro 8 instances of sky130_sram_2kbyte_1rw1r_32x512_8, 7738654 shapes on 39 layers, as in the kit GDS
   PASS obstructions met1 to met4 obstructed outside the keep-out, no layer inside 2401.04 0.00 2924.68 521.76 um
   PASS .../odtu_slice_ss_100C_1v60.spef: 2588906 lines as in .../parasitics/ss_100C_1v60.spef, date and divider aside
   .../odtu_slice_mode10g_ss_100C_1v60.lib: 1911 arcs compared, tolerance 0.02 ns
     largest difference -0.0079 ns, output lo_rx_data[27] late fall sys_clk
   FAIL clock to output early: the model is later than the earliest path on 4 arcs, up to 0.9089 ns at ahb_hreadyout fall (sys_clk)
   check_handoff_top: 629 pins timed on the routed database, paths timed: 648 input, 600 output, 8 beside a register, 0 missing

Fault cases
-----------

``make handoff-check-fault`` makes the bad views with
``tests/cases/handoff_faults.sh`` and passes only when each check fails on
its own for the reason the view was made to show.

.. list-table::
   :header-rows: 1

   * - Bad view
     - Check
     - Seen to fail with
   * - LEF with ``ho_tx_data[0]`` moved up by 0.34 um
     - layout
     - ``FAIL gds_pins ho_tx_data[0] met3 (2923.68, 534.33, 2924.68, 534.63) is not covered by a GDS pin shape on met3``, and the same pin against the database and its label
   * - LEF with every layer obstructed over the whole die
     - layout
     - ``FAIL obstructions met1 obstruction reaches into the keep-out``, on every layer
   * - pin order with the first two east pins swapped
     - layout
     - ``FAIL pin_order ho_tx_data[0]: y 537.54 in the pin order, 534.14 in the LEF``, and the same for ``ho_tx_data[1]``
   * - GDS with the SRAM cell emptied
     - layout
     - ``FAIL gds_macro sky130_sram_2kbyte_1rw1r_32x512_8 is an empty cell``
   * - ``mode10g`` ss model written from the SDC with ``set_driving_cell``
     - timing
     - ``FAIL input ho_rx_mfas[0] hold rise ho_clk_a: model 4.7678 ns, reference 5.3764 ns, off by -0.6086 ns``, and 1748 more
   * - ``mode10g`` ss model without the arcs of ``ho_tx_data``
     - top
     - ``FAIL output ho_tx_data[127]: no constrained max path through the model``, and 255 more

What failed or was not checked
------------------------------

The timing check fails on every model, and stays in as a miss. Each model
has one clock-to-output arc per pin, the latest path, which the chip top
also uses for hold. ``ahb_hreadyout`` is driven from registers whose
earliest path is 0.91 ns (ss) and 0.32 ns (ff) shorter, so the chip's hold
check on it is optimistic by that much. Every other output is within the
tolerance. The chip top needs a hold margin on ``ahb_hreadyout`` or a model
with early arcs, which ``write_timing_model`` does not write.

The comparison is made without derates and without input drivers, as the
model is written. The chip top's own derates and drivers on the model were
not compared with the derated sign-off slacks. The setup and hold arcs are
single values with no slew axis, so a slow input edge at the chip top is
not seen by the model.

The clock ports are left out of the reference's search from each input,
and a model arc on one would show as an arc missing from the reference. The
models also carry clock tree latencies, ``max_clock_tree_path`` of 6.38 ns
and ``min_clock_tree_path`` of 0.0002 ns on ``ho_clk_a`` at ss. We take the
minimum to be the leg registers of the HO clock mux next to the pin, but
the latencies were not checked, and a chip tree balanced on the minimum
would be wrong.

When OpenROAD reads sign-off's SPEF, which uses ``|`` as divider, it does
not find the clock nets and buffers whose names hold a ``/`` (at least 960 warnings
STA-1648 on instances alone, with more STA-1650 on nets). The reference
therefore reads the hand-off SPEF, after the check has found it equal to
sign-off's. Whether sign-off's own timing session meets the same was not
looked into.

The top check judges that every pin with an arc is timed, not its slacks.
Its registers have no clock tree, so the block's internal latency of 5 to
6 ns shows as hold misses of up to 5.1 ns at ss.

The GDS holds seven boxes on layer 14/0 in the top cell, the placement
blockages of the floorplan, which the process does not use. The check of
the open corner leaves that layer out, and the chip's merge should drop it.

No chip-top router has accessed the pins through the abstract, whose
obstructions cover the pins' own layers right up to the die edge.
