====================================
Encaustic-DBF design specification
====================================

1 Design
========

Encaustic-DBF is the VVC in-loop deblocking filter of a decoder for one 8K
stream, 4:4:4 or 4:2:2 at 10 bits. It is one flat block, ``dbf``, built in
ASAP7 and clocked at 1.05 GHz (952 ps). It sustains one 64x64 CTU per 1,024
cycles in either format. The ports, streams and registers are specified in the
interface specification. This document specifies the units, the schedule, the
memories, the clocking and the physical plan.

2 Units
=======

2.1 Unit list
-------------

The units and their modules are listed in the following table. All are
SystemVerilog, one module per file, in ``rtl/``. Shared sizes, record field
positions and record types are in ``dbf_pkg``.

=====================  ========================  ===========================================
Unit                   Module                    Function
=====================  ========================  ===========================================
Top                    dbf                       ports, reset synchronizer, unit wiring
Sequencer              dbf_sequencer             register port, registers, chroma QP tables,
                                                 status and counters
Sample input           dbf_pix_in                input register, CTU beat position
Vertical pass          dbf_vertical_pass         vertical-edge window, left-edge read-back,
                                                 working-store writes
Strength unit          dbf_strength              parameter input, boundary strength, motion
                                                 vector compares, parameter line store
Chroma grid mapper     dbf_chroma_map            chroma edges per format, chroma QP, beta
                                                 and tC of both planes
Luma lane              dbf_luma_lane             luma decisions and filters, one edge line
                                                 per cycle (one per pass)
Chroma lane            dbf_chroma_lane           chroma decisions and filters, one edge line
                                                 per cycle (CHROMA_LANES per pass)
Crossbar               dbf_xbar                  eight banks to eight ports, fixed rotation,
                                                 four-cycle access, latency status
Horizontal pass        dbf_horizontal_pass       group windows for horizontal edges, reads and
                                                 write-back through the crossbar
Line buffer            dbf_line_buffer           rows above the CTU row, ten macros
Sample output          dbf_pix_out               output window, two-row luma delay, output
                                                 register, slot release
SRAM wrappers          dbf_sram_256x256,         fakeram7_256x256 and fakeram_256x128
                       dbf_sram_256x128
Clock gate             dbf_clock_gate            ICGx1 with its test enable on scan_en
Synchronizer           dbf_sync                  two-stage synchronizer
=====================  ========================  ===========================================

2.2 Conventions
---------------

Every unit takes ``clk`` and ``rst_n``, the synchronized reset, active low.
Every flip-flop has a synchronous reset. Wide registers that load under an
enable are clocked through ``dbf_clock_gate``, whose enable is the load enable
ORed with the reset, so that a reset reaches them. Busy and control-state
flip-flops are not gated. Streams between units use valid/ready with the rules
of the interface specification.

2.3 Edge records
----------------

The strength unit and the chroma grid mapper give the passes one edge record
(``edge_record_t``) for each 4x4 luma unit and direction. The record holds
everything that the lanes need for the unit's left edge (vertical stream) or
top edge (horizontal stream): for luma the enable, ``maxFilterLengthP`` and
``maxFilterLengthQ`` (1, 3, 5 or 7), beta, tC and the palette flags, and for
each chroma plane the enable, the two long-filter flags, beta, tC and the
palette flags. ``ctb_boundary`` marks a horizontal edge on a CTU row boundary.
An enable is clear where no edge exists, where bS is 0, or where filtering is
disabled. The chroma fields are meaningful only on the chroma edge grid (4:4:4:
every second unit column and row; 4:2:2: every fourth unit column for vertical
edges and every second unit row for horizontal edges) and are clear elsewhere.

Two streams leave the mapper, each valid/ready.

- Vertical stream, for each CTU, for each band (unit row) from the top, for
  each unit column from the left: the record of that unit's left edge.
- Horizontal stream, in the order of the horizontal pass. For each CTU window,
  for each unit row from the top, for each window group from the left: the
  record of that unit's top edge. A window's groups are the last two groups of
  the previous CTU (when the CTU is not first in its row), then the CTU's own
  groups except its last two (all of them when the CTU is last in its row).

2.4 CTU context
---------------

The strength unit issues one ``ctu_context_t`` for each CTU, in stream order,
once the CTU's header has been accepted. The sample input accepts no beat of
a CTU before its context, so the header of a CTU always precedes its samples.
The context travels with the CTU through the vertical pass, the horizontal
pass and the output.

2.5 Lanes
---------

A lane filters one edge line per cycle with a fixed latency. A luma line is 16
samples, ``p7`` to ``p0`` then ``q0`` to ``q7`` in spatial order (left to right
for a vertical edge, top to bottom for a horizontal one), sample ``i`` in bits
``10 i + 9`` to ``10 i``. A chroma line is 8 samples, ``p3`` to ``q3``. With
each line the lane receives the first and the last line of its decision
segment in the same layout: lines 0 and 3 of the four-line luma segment; for
chroma lines 0 and 3, or lines 0 and 1 where the chroma is subsampled along
the edge (4:2:2 horizontal edges), as H.266 section 8.8.3.6 specifies. A lane
passes a tag through unchanged so that the pass can place the result.

2.6 Crossbar and working store
------------------------------

The working store is eight banks of 256 words, one per fakeram_256x128. A word
holds one sample beat of one CTU slot. The bank and address of beat row ``y``
(0 to 63) and group ``g`` (0 to 15) in slot ``s`` are::

    bank    = {y[2] ^ g[0], y[1:0]}
    address = {s, y[5:3], g[3:0]}

Four consecutive rows of one group therefore fall in four banks of one half,
and the same rows of the next group in the other half. Eight consecutive rows
of one group, or four rows of two neighbouring groups, reach all eight banks.

In cycle ``t`` the crossbar connects port ``m`` to bank ``(r + m) mod 8``,
where ``r`` is the rotation counter in that cycle. A master registers its
request for the next cycle in its lane address register, addressed to the
bank that the rotation will offer it then, ``(r + 1 + m) mod 8``. The stages
of a read are listed below, one clock edge each.

======  =====================================================  ============================
Edge    Register                                               Placed at
======  =====================================================  ============================
0       lane address register (request valid, write, address,  master
        data)
1       bank request register, after the 8:1 request mux       bank pin channel
2       SRAM address capture                                   SRAM
3       bank return register                                   bank pin channel
4       lane data register, after the 8:1 return mux           master
======  =====================================================  ============================

The data of a read issued in cycle ``t`` is in the lane data register in cycle
``t + 4``. A write issued in cycle ``t`` is in the SRAM after edge 2, so a read
issued in cycle ``t + 1`` or later returns it. The ports are assigned as
follows, each pair four apart in the rotation so that together the two ports
of a pair reach all eight banks in any four cycles.

====  ======================================================================
Port  Master
====  ======================================================================
0, 4  vertical pass writes, and its reads of the previous CTU's last two
      groups
1     reads of rows 62 and 63 for the line buffer
2, 6  horizontal pass reads
3, 7  horizontal pass writes
5     output reads (rows 60 and 61 for the line buffer are taken from them)
====  ======================================================================

2.7 Progress and release
------------------------

The vertical pass reports each completed band to the horizontal pass with a
one-cycle pulse, in order, in the cycle after the last write request of the
band, which includes the written-back left-edge columns of the previous CTU.

The vertical pass keeps one ownership flag for each band of each slot. It sets
the flag when it starts to write a band of a new CTU into the slot, and waits
while the flag is set. The output unit clears the flag with a release pulse
(slot, band) once no reader needs that band of that slot any more: the
horizontal pass, the output and the line-buffer copy, for both windows that
read the slot. Every band of every CTU is released exactly once. This is the
interlock that keeps words from being overwritten before their last read, so
pix_in_ready falls when the output falls behind.

3 Schedule
==========

3.1 CTU pipeline
----------------

A CTU passes four stages, each working on a different part of the stream at
the same time. The following table gives the stages of a full 4:4:4 CTU in
steady state and the lag of each behind the sample input.

==================  ============================================  ======================
Stage               Work per full CTU                             Lag behind the input
==================  ============================================  ======================
Sample input        1,024 beats, one per cycle                    0
Vertical pass       1,024 luma edge lines, 1,024 chroma edge      window and lane
                    lines, 1,152 writes, 128 left-edge reads      latency, under one band
Horizontal pass     up to 1,024 luma edge lines of its window,    about two bands
                    reads and write-back through two port pairs
Sample output       1,024 beats of the window, 992 reads          about four bands
==================  ============================================  ======================

The horizontal pass of a window starts edge ``y`` once the vertical pass has
completed the band that holds row ``y + 7``, because a long filter reads eight
rows below the edge. The output starts the band of beat rows ``4k`` to
``4k + 3`` once the horizontal pass has finished edge ``4k + 8`` in every group
of the window, since no later edge changes those luma rows or the chroma rows
two below them.

3.2 Working-store slot ordering
-------------------------------

CTU ``k`` is written into slot ``k mod 2``. Band ``b`` of that slot is read by
the vertical pass of CTU ``k + 1`` (the left-edge read-back of the last two
groups), by the horizontal pass and the output of window ``k`` (the CTU's own
groups) and of window ``k + 1`` (its last two groups), and by the line-buffer
copy (rows 60 to 63). The vertical pass writes band ``b`` of CTU ``k + 2``
into the same slot only after the output has released band ``b`` of CTU
``k``, which it does once every one of these readers is past it. The order is
therefore kept by the ownership flags in every case, and the RTL asserts it on
every band that the vertical pass starts.

In steady state the flags cost nothing. Band ``b`` of CTU ``k + 2`` is written
about 2,048 + 64 ``b`` cycles after CTU ``k`` started, and window ``k + 1``
has released band ``b`` of CTU ``k`` by about 1,024 + 64 (``b`` + 1) + 256
cycles, which leaves about 700 cycles in hand. In the bottom CTU row of a
picture each window carries four more beat rows than its CTU has input rows,
so the output falls 64 beats behind per CTU. The margin is used up after
about eleven CTUs, and from then on the flags hold pix_in_ready low for the
difference. A long pix_out_ready stall has the same effect, and no word is
overwritten in either case.
