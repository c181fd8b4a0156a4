=====================================================================
Runs views_1, bank_routes_1 and bank_paths_1: views and crossbar data
=====================================================================

1 What was run
==============

Every run took the final layout of eco_route_1 as it stood in
the flow's build folder. The timing runs read the parasitics of its
sign-off extraction (signoff_eco).

=============  =================================================================
Run            Command
=============  =================================================================
views_1        ``make views FLOW_BUILD=FOLDER VIEWS_DIR=build/views``
bank_routes_1  ``scripts/report_bank_routes.tcl`` with ``FLOW_INPUT`` at the
               final database, as ``make own-checks`` runs it
bank_paths_1   ``scripts/check_bank_paths.tcl`` at SS, TT and FF, functional
               mode, as ``make own-checks`` runs it
bench_views    ``signoff run signoff/dbf.toml --only design,bench -j 2``
unit_dense     ``bash tb/unit/run_horizontal.sh``
=============  =================================================================

2 Views (views_1)
=================

The LEF abstract was first written with ``write_abstract_lef -bloat_factor
0`` on the layout as it stands. That gives every shape of the block, 7.2
million rectangles in 311 MB, 4.6 million of them on M1. A bloat factor of
one or more is a whole M7 pitch, which closes the gap over a reserved
track wherever both of its neighbours carry a wire. ``views_lef.tcl``
therefore adds one obstruction over the outline on each layer below M7
and each implant, and one M7 strip over each pair of defined tracks up to
their wire edges, before it writes the abstract unbloated. The layout's
own 30,947 M7 shapes all fall inside the 2,142 strips, and the abstract
is 1.0 MB, most of it the 20,615 rectangles of M8.

The extraction of ``views_spef.tcl`` equals the sign-off extraction of
signoff_eco line for line, its date aside, once the escaped slashes of
3,803 clock nets are written plain and the divider is set to ``|``. Before
that rewrite a timing session of the final database left 4,185 drivers
without parasitics.

views_1 took 25 min 23 s. Its steps are listed below on two threads, with
their times in views_1 and the peak memory of a first session of each step
under ``/usr/bin/time``. Both models of views_1 equal those of the first
sessions byte for byte.

=================================  ============  ===========
Step                               Time          Peak memory
=================================  ============  ===========
Copies of GDS, netlist and SDC     under 1 min
LEF abstract and track check       about 1 min   2.3 GB
Extraction                         about 6 min   1.5 GB
Timing model, SS                   about 9 min   4.6 GB
Timing model, FF                   about 9 min   4.6 GB
=================================  ============  ===========

An OpenSTA session that read the kit's SS Liberty, the hand-off netlist
``dbf.v`` and ``dbf_SS.spef``, as a top level would, left 4,185 drivers
without parasitics: 3,074 dummy clock loads, 244 unused SRAM outputs and
867 cell outputs such as the buffers of the crossbar's tied response bits
(``rsp_data[360]``), which drive nothing. The model sessions, which stop
on any driver with a load and without parasitics, passed on the same file.

The models hold 172 outputs. Clock to output runs from 493.5 to 810.9 ps
at SS and from 306.7 to 501.6 ps at FF, with the least load of each table,
so the fast model does not carry the slow corner's times.

3 Reserved-track check
======================

``scripts/check_lef_tracks.py`` passes on the abstract and on the
unbloated abstract of every shape::

   check_lef_tracks: PASS, none blocked of 2142 reserved M7 tracks across 411.264 um against 2142 M7 shapes, kept 0.048 um clear of each centre

It was seen to fail on two copies with one shape moved by one M7 pitch.
In the unbloated abstract the M7 wire at x = 183.552 um was moved onto the
reserved track at 183.504 um, and in the abstract the strip at x = 0.192
um onto the reserved track at 0.336 um::

   check_lef_tracks: FAIL, 1 blocked of 2142 reserved M7 tracks across 411.264 um against 30947 M7 shapes, kept 0.048 um clear of each centre
     track at 183.504 um by shape 183.488 0.245 183.520 0.555
   check_lef_tracks: FAIL, 1 blocked of 2142 reserved M7 tracks across 411.264 um against 2142 M7 shapes, kept 0.048 um clear of each centre
     track at 0.336 um by shape 0.256 0.000 0.352 257.040

4 Crossbar-to-bank routes (bank_routes_1)
=========================================

The report now follows each connection from the lane register through the
multiplexer and the bank register to the SRAM pin, and measures the routed
wire along the net's tree from each driver to the load on the way. It took
49 s and 2.1 GB. In 28 loads the routed pieces overlap without a shared
centre point, and those loads are reached from the nearest reached point.
The script ends::

   report_bank_routes: FAIL, 6 lane-to-bank connections over 300.0 um, farthest bank 6 (return, port 5, 363.1 um routed), longest lane leg 327.8 um routed (return port 5 bank 3)

The six are return legs of port 5 (the output) from bank 3, bits 77, 89,
91, 92, 96 and 97, at 300.2 to 327.8 um routed. The table of every bank
is in section 12.2 of the specification and in
``runs/bank_routes_eco_route_1.csv``, as the script writes it. The trace
of bit 97 runs from the return register at (224.5, 30.5) um through a
buffer at (187.2, 32.4), the multiplexer at (190.3, 109.6) and (190.2,
120.4), and two buffers along the channel, to the lane data register at
(333.2, 120.7) um. 53 of the output port's 121 lane data registers stand
east of x = 260 um.

5 Bank-stage slack (bank_paths_1)
=================================

Each corner took about 9 min 40 s and 4.7 GB. Every stage passes at every
corner, as in the sign-off of eco_route_1::

   check_bank_paths SS func: PASS, worst 15.0 ps, stage 4 hold, port 6, bank 6
   check_bank_paths TT func: PASS, worst 13.2 ps, stage 4 hold, port 1, bank 5
   check_bank_paths FF func: PASS, worst 3.9 ps, stage 2 hold, port all, bank 5

The slack of every stage, port and bank at the three corners is kept in
``runs/bank_paths_eco_route_1.csv``, and the worst of each stage in section
12.1 of the specification.

6 Bench figures
===============

bench_views passed 15 of 15 items in 200 s, with ``bench_ctu_cycles`` 1024,
``bench_ctu_cycles_422`` 1024 and ``bench_bank_latency`` 4. The 4:2:2 run
prints no latency figure, and its reads are held to four cycles by the
crossbar's assertion. unit_dense passed every case in 2 min 5 s, and with
one chroma lane the dense 4:4:4 window took 2,048 cycles, as before.

7 Comparison of committed and built views
=========================================

``signoff run signoff/dbf.toml --only rebuilt -D layout=FOLDER``, with the
views of views_1 under ``FOLDER/views``, compares the three committed views
with them. With the views of views_1 committed it passed::

   PASS  rebuilt      3 of 3 items passed, 0 s

It had failed while the FF model was missing, and failed again on a
committed LEF with one M7 strip moved by a pitch::

   fail views/dbf.lef: differs from build/layout_eco/views/dbf.lef
   error run: rebuilt.built: there is no file build/layout_eco/views/dbf_FF.lib

8 Not run
=========

No whole sign-off run judged the views. The timing models were not read
by a top-level design, and no flat timing of a top with the block was
run. Whether a top-level router reaches the pins on M4 to M6 under the
full-layer obstructions of those layers was not tried. The integration
figures of the power grid still come from signoff_2.
