====================================
Encaustic-DBF design specification
====================================

1 Design
========

Encaustic-DBF is the VVC in-loop deblocking filter of a decoder for one 8K
stream, 4:4:4 or 4:2:2 at 10 bits. It is one flat block, ``dbf``, built in
ASAP7 and clocked at 1.05 GHz (952 ps). It sustains one 64x64 CTU per 1,024
cycles in either format.

Samples enter on the west edge and go straight into the vertical pass, which
filters the vertical edges of each four-row band and writes the band into an
eight-bank working store. The horizontal pass reads the rows around each
horizontal edge back through a rotating crossbar, filters them and writes them
back. The output reads the finished rows and sends them east. The parameter
stream passes through the strength unit and the chroma grid mapper, which give
each pass one edge record per 4x4 unit. The ports, streams and registers are
specified in the Encaustic-DBF interface specification.

2 Units
=======

2.1 Unit list
-------------

The units and their modules are listed in the following table. All are
SystemVerilog, one module per file, in ``rtl/``. Shared sizes, record field
positions and record types are in ``dbf_pkg``.

=====================  ====================  ======================================================
Unit                   Module                Function
=====================  ====================  ======================================================
Top                    dbf                   ports, reset synchronizer, unit wiring
Sequencer              dbf_sequencer         register port, registers, chroma QP tables, counters
Sample input           dbf_pix_in            input register, CTU beat position
Vertical pass          dbf_vertical_pass     vertical-edge window, left-edge read-back, writes
Strength unit          dbf_strength          parameter input, bS, vector compares, line store
Chroma grid mapper     dbf_chroma_map        chroma edges per format, chroma QP, beta and tC
Luma lane              dbf_luma_lane         luma decisions and filters, one per pass
Chroma lane            dbf_chroma_lane       chroma decisions and filters, CHROMA_LANES per pass
Crossbar               dbf_xbar              eight banks to eight ports, four-cycle access
Horizontal pass        dbf_horizontal_pass   group windows for horizontal edges, write-back
Line buffer            dbf_line_buffer       rows above the CTU row, ten macros
Sample output          dbf_pix_out           output window, luma delay, slot release
SRAM wrappers          dbf_sram_256x256,     fakeram7_256x256 and fakeram_256x128
                       dbf_sram_256x128
Clock gate             dbf_clock_gate        ICGx1 with its test enable on scan_en
Synchronizer           dbf_sync              two-stage synchronizer
=====================  ====================  ======================================================

2.2 Conventions
---------------

Every unit takes ``clk`` and ``rst_n``, its own copy of the synchronized
reset, active low. Control registers have a synchronous reset, and registers
that hold only data have none (section 8). Wide registers that load under an
enable are clocked through ``dbf_clock_gate``. Where a register behind a gate
has a reset, the gate's enable is the load enable ORed with the reset, so
that the reset reaches it. Busy and control-state flip-flops are not gated. Streams between units use valid/ready with the rules
of the interface specification.

2.3 Edge records
----------------

The strength unit and the chroma grid mapper give the passes one edge record
(``edge_record_t``) for each 4x4 luma unit and direction. The record holds
everything that the lanes need for the unit's left edge (vertical stream) or
top edge (horizontal stream). For luma it holds the enable,
``maxFilterLengthP`` and ``maxFilterLengthQ`` (1, 2, 3, 5 or 7), beta, tC and
the palette flags, and for each chroma plane the enable, the two long-filter
flags, beta, tC and the palette flags. ``ctb_boundary`` marks a horizontal
edge on a CTU row boundary. An enable is clear where no edge exists, where bS
is 0, or where filtering is disabled.

The chroma fields are meaningful only on the chroma edge grid and are clear
elsewhere. In 4:4:4 the grid is every second unit column and every second unit
row. In 4:2:2 it is every fourth unit column for vertical edges and every
second unit row for horizontal edges.

Three streams leave the mapper, each valid/ready.

- Vertical stream, for each CTU, for each band (unit row) from the top, for
  each unit column from the left: the record of that unit's left edge.
- Even and odd horizontal streams, one for the even unit rows of every window
  and one for the odd unit rows. For each CTU window, for each unit row of the
  stream's parity from the top, for each window group from the left: the
  record of that unit's top edge. A window's groups are the last two groups of
  the previous CTU (when the CTU is not first in its row), then the CTU's own
  groups except its last two (all of them when the CTU is last in its row).
  The horizontal pass merges the two streams (section 4.8).

Every chroma edge of the horizontal streams lies on an even unit row, in both
formats, so the odd stream carries luma edges only.

2.4 CTU context
---------------

The strength unit issues one ``ctu_context_t`` for each CTU, in stream order,
once the CTU's header has been accepted. The sample input accepts no beat of a
CTU before its context, so the header of a CTU always precedes its samples.
The context travels with the CTU through the vertical pass, the horizontal
pass and the output.

2.5 Lanes
---------

A lane filters one edge line per cycle with a fixed latency. A luma line is 16
samples, ``p7`` to ``p0`` then ``q0`` to ``q7`` in spatial order (left to
right for a vertical edge, top to bottom for a horizontal one), sample ``i``
in bits ``10 i + 9`` to ``10 i``. A chroma line is 8 samples, ``p3`` to
``q3``. With each line the lane receives the first and the last line of its
decision segment in the same layout. These are lines 0 and 3 of the four-line
luma segment, and for chroma lines 0 and 3, or lines 0 and 1 where the chroma
is subsampled along the edge (4:2:2 horizontal edges), as ITU-T H.266, section
8.8.3.6, specifies. A lane passes a tag through unchanged so that the pass can
place the result.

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
request for the next cycle in its lane address register, addressed to the bank
that the rotation will offer it then, ``(r + 1 + m) mod 8``. The stages of a
read are listed below, one clock edge each.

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
``t + 4``. A write issued in cycle ``t`` is in the SRAM after edge 2, so a
read issued in cycle ``t + 1`` or later returns it. The ports are assigned as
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
(slot, band) once no reader needs that band of that slot any more. The readers
are the horizontal pass, the output and the line-buffer copy, for both windows
that read the slot. Every band of every CTU is released exactly once. This
interlock keeps words from being overwritten before their last read, so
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
Horizontal pass     up to 1,024 luma and 1,024 chroma edge        about two bands
                    lines of its window, reads and write-back
                    through two port pairs
Sample output       1,024 beats of the window, 992 reads          about four bands
==================  ============================================  ======================

The horizontal pass of a window starts edge ``y`` once the vertical pass has
completed the band that holds row ``y + 7``, because a long filter reads eight
rows below the edge. The output starts the band of beat rows ``4k`` to
``4k + 3`` once the horizontal pass has finished edge ``4k + 8`` in every
group of the window, since no later edge changes those luma rows or the chroma
rows two below them.

3.2 Working-store slot ordering
-------------------------------

CTU ``k`` is written into slot ``k mod 2``. Band ``b`` of that slot is read by
the vertical pass of CTU ``k + 1`` (the left-edge read-back of the last two
groups), by the horizontal pass and the output of window ``k`` (the CTU's own
groups) and of window ``k + 1`` (its last two groups), and by the line-buffer
copy (rows 60 to 63). The vertical pass writes band ``b`` of CTU ``k + 2``
into the same slot only after the output has released band ``b`` of CTU ``k``,
which it does once every one of these readers is past it. The order is
therefore kept by the ownership flags in every case, and the RTL asserts it on
every band that the vertical pass starts.

In steady state the flags cost nothing. Band ``b`` of CTU ``k + 2`` is written
about 2,048 + 64 ``b`` cycles after CTU ``k`` started, and window ``k + 1``
has released band ``b`` of CTU ``k`` by about 1,024 + 64 (``b`` + 1) + 256
cycles, which leaves about 700 cycles in hand. In the bottom CTU row of a
picture each window carries four more beat rows than its CTU has input rows,
so the output falls 64 beats behind per CTU. The margin is used up after about
eleven CTUs, and from then on the flags hold pix_in_ready low for the
difference. A long pix_out_ready stall has the same effect, and no word is
overwritten in either case.

4 Unit structure
================

This section describes each unit as built.

4.1 Sequencer
-------------

``dbf_sequencer`` registers the register port inputs in every cycle and serves
a registered request once. A ``served`` flag blocks a second access until
reg_req has fallen. The decode and the read multiplexer work on the registered
fields, and reg_ack and reg_rdata are registered, so reg_ack is high two
cycles after reg_req rises. A write to BANK_LATENCY is passed to the crossbar
as a one-cycle clear. The register groups are listed below.

====================  =====  =================================================
Group                 Bits   Contents
====================  =====  =================================================
Port registers        43     reg_req, reg_we, reg_addr, reg_wdata, served flag
Configuration         27     format, picture width and height
Chroma QP tables      1,596  57 words of four 7-bit entries, one clock gate
                             per word, reset to the identity mapping
Mismatch              29     STATUS[1] and the first mismatch after a clear,
                             a new mismatch winning over a clear
Counters              68     CTU_COUNT, PIC_COUNT, and the pictures open
                             (4 bits) that give STATUS[0]
Acknowledge           33     reg_ack and reg_rdata
====================  =====  =================================================

4.2 Crossbar
------------

``dbf_xbar`` holds the eight banks and the four-cycle path of section 2.6. A
free-running 4-bit cycle counter gives the rotation (its low three bits) and
stamps every request. Each bank selects port ``(b - r) mod 8`` with a one-hot
shift register, takes its request through an AND-OR mux into the bank request
register (edge 1), passes it to the SRAM (edge 2) and registers the read data
in the bank return register (edge 3). Each port selects bank
``(r + m + 5) mod 8``, the bank that it reached three cycles earlier, into its
lane data register (edge 4).

Each port keeps to the role that section 2.6 gives it. Ports 0, 3, 4 and 7
write, and ports 0, 1, 2, 4, 5 and 6 read (``PORT_WRITERS`` and
``PORT_READERS`` in ``dbf_pkg``). A bank's write data and write flag are
therefore taken through a 4:1 mux of the writing ports, and the two ports that
only write (3 and 7) have no return mux and no lane data register. A bank
holds 272 flip-flops (select, request, stamps and return) and a reading port
136 (select, three reads pending and the lane register), 3,011 in all with
the counter and the latency record. The data registers are gated to writes
and reads, and a port's data gate is opened by its own record of reads
pending rather than across the crossbar. A word holds a 120-bit beat, and
bits 127 to 120 of each macro word are written as zero.

Every returning read computes its latency as the cycle counter less its stamp,
modulo 16. The latencies of the eight ports are kept as thermometer codes, so
that their maximum is an OR, and accumulated in 15 flip-flops, from which
BANK_LATENCY reads the highest. A clear loads the latencies returning in that
cycle, so a new maximum in the clearing cycle is kept. The RTL asserts in
every cycle that the bank selects follow the rotation and form a permutation
of the ports, that every port's return select follows the rotation, that
every read returns in the cycle that its issue gives with a latency of 4, and
that no port requests a write or a read outside its role.

4.3 Strength unit and chroma grid mapper
----------------------------------------

``dbf_strength`` contains the parameter input (``dbf_strength_input``), a unit
pipeline with the parameter line store, an edge engine with the motion compare
(``dbf_strength_motion``) and the chroma grid mapper (``dbf_chroma_map``), and
two record queues (``dbf_strength_store``). The parameter input takes first
beats in even cycles of a free-running phase, second beats in odd ones and
headers in any cycle, so every record reaches the pipeline on the same cycle
parity. After a header it waits five cycles, in which the CTU geometry, the
next expected position and the CTU context are computed, and then takes the
first record in the next even cycle. The header offsets are kept in two sets by
CTU parity, so that two CTUs in the pipeline use their own. A unit's first beat
is accepted only while both queues can hold every record that it and the units
before it write, as described below.

A record is in stage 0 in the cycle after its second beat, when the line store
(row above) and the left column are read. Stage 1 registers the unit's fields,
motion and edge flags, stage 2 adds its line-store fields and chroma QP, and
stage 3 writes the unit back to the line store and the left column. Stage 0
falls on one cycle parity and stage 3 on the other, so reads and write-backs
never meet on a macro, which the RTL asserts. The edge engine takes a unit's
vertical edge in stage 2 and its horizontal edge in stage 3. Its first stage
registers the edge flags, the intra, coded and mode tests, the lengths, the QP
average and the vector compares. The second gives the luma bS and the beta
and tC indices, the third the beta' lookup and the clipped tC index, and the
fourth the tC' lookup into the finished record. The motion compare tests ``|a - b| >= 8`` on each 18-bit component
from the bits above bit 3 and a borrow, without an 18-bit subtraction, and
pairs the vectors in the stage after. A reference identifier carries a valid
bit, and an IBC unit takes list 0 with its block vector.

The mapper's unit path registers the table index ``Clip3(-12, 63, qp) + 12``
as a 76-bit one-hot select, then the three table entries, and adds the offset
and clips into the strength unit's QP register, two cycles in all. Its edge
path runs beside the engine and gives the chroma bS, the enables, the QP
averages, the indices and the table values. A chroma edge is enabled where bS
is 2, or where bS is 1 and both chroma lengths are 3.

A queue keeps two records of 62 bits per macro word, with beta' unscaled. The
first record of a pair waits in a register, and a pair that meets an access of
the strength unit waits in one pending register. The read side reads one word
into a pair register and expands one record at a time into a valid/ready
output register, scaling beta' by 4. A window's first two groups come from the
previous CTU, so their horizontal records are written ahead of the stream, and
a word becomes readable only when a write that advances the stream has passed
it.

The horizontal queue is two queues in one macro. Records of even unit rows
take words 0 to 127 and those of odd unit rows words 128 to 255. Each half has
its own write limit, read position, pair register and output register, so the
even and odd streams are read independently. A window's group count is always
even, so every unit row starts on a word. The macro's single port takes a pair
write first, then the reads of the two halves in turn.

The flow control counts the words of each queue exactly and lets a queue fill
to its last word. A host can send a CTU's whole parameter stream before its
samples (interface specification, section 5.7), and the passes then read the
records of the earlier CTUs without any sample of that CTU, so the queues
must hold every record of that CTU at once. A read position counts the
words read into the pair register, which are free to be written again.

- The vertical queue holds one CTU, 128 words. The first unit of each pair
  reserves the word of both, and a unit's first beat is taken while the words
  reserved, including a reservation made in the same cycle, less the read
  position stay below 128. The second unit of a pair needs no space.
- A half of the horizontal queue holds one window, 64 words for a CTU in the
  middle of a row, and the carried words of the next window. The rows of the
  next window are up to 9 words apart, when its CTU is the last of the row and
  64 samples wide, so the last carried word lies 127 words past the window's
  first (64 + 7 x 9). Each half keeps the end of the words that its next unit
  row writes, which is the row's base plus its words in the last CTU of a row
  and the carried word's address plus one in any other CTU. A unit's first
  beat is taken while this end lies at most 128 words past the read position,
  in the half of the current unit row and, except in the last unit row, in the
  other half as well.

The unit uses the four 256x128 macros as listed below. The line store keeps 26
bits per unit, four units to a word, so it fits in two macros, and the other
two hold the edge-record queues.

================  ===============================  ===============================
Macro             Words 0 to 239                   Words 240 to 255
================  ===============================  ===============================
Line macro 0      line store, even CTU columns     units of even unit rows
Line macro 1      line store, odd CTU columns      units of odd unit rows and of
                                                   the row above
Vertical queue    vertical records (0 to 127)      left column of the CTU
Horizontal queue  even unit rows (0 to 127), odd   odd unit rows
                  unit rows (128 to 239)
================  ===============================  ===============================

The queues are in macros because the schedule keeps about 128 records in
flight between the strength unit and the passes. The vertical pass needs the
records of the band that it filters and of the next (32). The horizontal pass,
two bands behind, needs its own two bands and the two between (64), and the
records of the next window's first two groups are written a CTU ahead (32). At
62 bits a record that is 7,936 bits, so queues in flip-flops would take about
8,000 flip-flops.

4.4 Wrappers and synchronizer
-----------------------------

Every macro, clock gate and synchronizer is instantiated through a wrapper.
``dbf_sram_256x256`` and ``dbf_sram_256x128`` wrap fakeram7_256x256 and
fakeram_256x128 with the pins ``clk``, ``ce``, ``we``, ``address``, ``wdata``
and ``rdata``. ``dbf_clock_gate`` wraps ICGx1_ASAP7_75t_L with ``enable`` and
``scan_en`` as its test enable. ``dbf_sync`` is two flip-flops without reset,
``WIDTH`` bits wide.

4.5 Lanes
---------

``dbf_luma_lane`` gives the filtered line six cycles after its input
(``LATENCY`` = 6). Stage 0 registers the line, the segment's first and last
lines and the parameters. Stage 1 forms the decision terms of lines 0 and 3,
the refMiddle sum as three carry-save rows and the weak-filter delta. Stage 2
forms the decision sums, refMiddle less refP and refQ, and the clipped weak
delta. Stage 3 makes the decision comparisons and the multiples of the
differences, stage 4 chooses the filter and forms its changes and clipping
bounds, and stage 5 clips, selects and registers the output. A side that is
not large takes length 3 in the long filter, and palette sides are kept. The
lane's registers load in every cycle and are not gated. ``p7`` and ``q7``
never change, and the horizontal pass never writes rows 0 and 15 back, so its
lane is built with ``KEEP_OUTER`` clear. It returns those two samples as zero
and carries them no further than stage 0.

``dbf_chroma_lane`` has three stages (``LATENCY`` = 3): input registers, then
the decision terms with the strong and weak sums and the threshold
``(5 tC + 1) >> 1``, then the decision, the clipping and the output register.
At a CTU row boundary ``p1`` stands in for ``p2`` and ``p3`` in every decision
and filter sum.

4.6 Sample input
----------------

``dbf_pix_in`` holds the context of the CTU at the port and takes the next
context early, so that a CTU boundary costs no cycle. It counts the row, group
and band of the next beat, marks the first beat of each CTU and band, and in
4:2:2 clears the chroma of pixels 1 and 3. Beats pass through a two-entry
queue. pix_in_ready is a register, high when the queue will have room in the
next cycle and the CTU's context is present.

4.7 Vertical pass
-----------------

``dbf_vertical_pass`` filters one column group per step. A step takes four
cycles, one line per row of the band, and has its edge at the left of group
``s``. The window (``dbf_vertical_window``) holds groups ``s - 2`` to
``s + 1``, a staging group that the input fills, and the two left groups read
back for the next band, which a band start moves in front of groups 0 and 1.
Sixteen steps make a band of 64 cycles, the input rate. Steps start when
``rotation[1:0]`` is 0, so that each line leaves the lanes as the rotation
offers the banks of its row. A flush step, issued only while no step is ready,
writes the last two groups of a band.

The luma lane takes a line in every cycle of a step. The chroma lanes take the
lines of edge steps, every second step in 4:4:4 and every fourth in 4:2:2, Cb
and Cr in two lanes. With one lane the Cr line follows one step later. The
chroma results are delayed three cycles to meet the luma result. The chain
(``dbf_vertical_chain``) holds groups ``s - 3`` to ``s`` of the four rows and
merges each result into them. Each line finishes group ``s - 3``, and the last
step also ``s - 2``. The last two groups of a band are written at the next
band start or flush step, and at steps 1 and 2 groups 14 and 15 of the
previous CTU are written back into its slot, 18 words a row and 1,152 a CTU.
The window, staging group, left groups and chain hold 44 beats.

``dbf_vertical_store`` drives ports 0 and 4, which are offered banks ``r + 1``
and ``r + 5`` for the next cycle, and each finished word goes to the port
whose bank it needs. The eight left-edge reads of the next band (rows 0 to 3
of groups 14 and 15) take offered slots that no word needs. They wait until
every band start and flush has left the lanes, because in a CTU of two bands
those groups may still be on their way to the store.

The pass holds two CTU contexts, one being issued and one at the input, and
alternates slots. A CTU's first beat waits for a free context entry and a slot
that is not still being written, and a band's first beat waits for the band's
ownership flag. A band is reported once its last two groups have been emitted
and the horizontal pass has taken the CTU's context, and at most two bands are
issued and not reported. The RTL asserts the slot ordering on every band
start, write and release, that every finished word needs a bank that the
rotation offers and no other word of its cycle needs, that every line leaves
the lanes with the rotation, that a band starts only with its left groups, and
that the last edge of a band has a Q length of at most 3.

4.8 Horizontal pass
-------------------

``dbf_horizontal_pass`` works on items, one for each unit row ``u`` and group
of a window. An item's rows ``w`` = 0 to 15 are beat rows ``y = 4u - 8 + w``,
so the edge lies between rows 7 and 8. The rows that an item reads and writes
follow from its record as listed below, ``Lp`` being limited to 3 on a CTU row
boundary.

=========  ==========================================  ==========================
Component  Rows read                                   Rows written
=========  ==========================================  ==========================
Luma       ``7 - max(Lp, 2)`` to ``8 + max(Lq, 2)``    ``8 - Lp`` to ``7 + Lq``
Chroma     4 to 11, or 6 to 11 at a CTU row boundary   5 to 10, or 7 to 10
=========  ==========================================  ==========================

Rows outside the CTU are not read from the working store. At unit row 0 of a
CTU below the top row, rows 4 to 7 are rows 60 to 63 of the CTU above and come
from the line buffer. An item with nothing enabled is skipped.

An item has chroma lines when its record enables either chroma plane, which
only an item of an even unit row (an even item) can do. Odd items have luma
lines only. The pass therefore takes even items from the even stream and odd
items from the odd stream (section 2.3) and merges them so that the two kinds
alternate. Each stream has its own cursor with its window, unit row and
group. The position of an item is ``k G + g`` for unit row ``2k`` or
``2k + 1`` and group ``g`` of a window of ``G`` groups, and the merge follows
three order rules.

- An odd item at position ``p`` waits until the even cursor has taken
  position ``p + L`` of the same window, or the last even item of that
  window, where ``L`` is the smaller of 4 and ``G - 1``. In steady state the
  even item of its own group, at position ``p``, is then ``2L + 1`` items
  back and its write-back has ended, so the flight check does not hold the
  odd item.
- An even item at position ``p`` of at least ``G`` waits until the odd item
  at ``p - G``, in the unit row above, has been taken.
- The last even item of a window's first unit row waits until the odd cursor
  has taken the last odd item of the previous window, so that unit rows
  finish in order.

No rule makes an item wait for a later window, so the last items of a picture
and of a picture one CTU wide always issue. Every wait points at an earlier
item in raster order, so the merge cannot deadlock. In a window of fewer than
eight groups the even and odd items of one group would meet in the flight
check at nearly every step, and the pass takes such a window in unit-row
order instead. An odd item then waits until the even cursor has taken the
whole unit row above it, and an even item until the odd cursor has taken the
whole unit row above it.

An item is taken when it issues or, with nothing enabled, when it is skipped.
A skipped item obeys the order rules like an issued one and needs no issue
slot, and the pass skips at most one item a cycle. In each issue slot the pass
chooses between the heads of the two streams that can issue in that slot under
every condition listed below. When both can, it takes the stream other than
that of the last issued item. A head that is held, by the flight check or a
band of the vertical pass, therefore never blocks the other stream. In steady
state the even cursor runs four items ahead of the odd cursor and enters the
next window while the odd cursor finishes the last unit row of the window
before it, so the alternation continues across windows. The pass starts a
window (``window_valid``) when the even cursor enters it, and the odd cursor
takes a copy of that context when it enters the same window. The even cursor
enters a window only after the odd cursor has entered the one before, so the
cursors are never more than one window apart.

An item issues when ``rotation[1:0]`` is 2, if its order rules hold, no item of
its slot and group is in flight, the eight-entry flight queue has room, the
chroma lane can take its lines, and the vertical pass has completed the band
that holds row ``4u + 7``. Its reads take ports 2 and 6, offered banks
``r + 3`` and ``r + 7``, in four cycles, or eight when one bank holds two
needed rows (``w`` and ``w + 8``). Once the last read has returned, the luma
lane takes one column a cycle for four cycles, and an item's chroma lines
start one cycle after its luma lines. The next item may issue four cycles
after the last, or eight when the last read in eight cycles. Write-backs
queue on their own ports and never take longer than the item's reads, because
an item writes only rows that it reads.

Two chroma lanes take Cb and Cr side by side in four cycles. One lane takes the
planes in turn. In 4:2:2 the two lines of each plane fit in four cycles. In
4:4:4 the four Cb lines run beside the item's luma lines and the four Cr lines
in the next four cycles, beside the luma lines of the item after it. The chroma
lane is reserved item by item, and an item with chroma lines waits until its
first chroma line comes after the last line of the previous item with chroma
lines. In 4:4:4 at one lane, items with chroma lines therefore start their
lines at least eight cycles apart, and an odd item fills the frame between
them.

The chroma staging register holds the chroma of rows 1 to 14 of the item's
four columns in both planes, 1,120 bits. It is loaded from the input buffer
four cycles after the item's first luma line, in the cycle of its last Cb line,
which is the last cycle in which that buffer still holds the item's rows. The
Cr lines of one lane in 4:4:4 come from it. Two cycles later, in the cycle in
which the item's first luma result lands, its chroma of rows 1 to 3 and 12 to
14, and for an item without chroma lines also of rows 4 to 11, is copied into
the item's output buffer, so that the write-back finds the chroma of every
row that it writes. An item without chroma lines leaves the chroma lanes idle.
The staging register is loaded again no earlier than four cycles later, after
the last Cr line or the copy. No input buffer is therefore held after the
staging load.

The pass keeps its windows in the buffers listed below. The input buffers are
selected by issue parity and the output buffers are used in turn.

====================  ======  ===================================  =========
Buffer                Count   Contents                             Bits each
====================  ======  ===================================  =========
Input buffer          2       rows 0 to 15 (``dbf_horizontal_      1,920
                              input``)
Output buffer         4       luma and chroma rows 1 to 14 of      1,680
                              four columns
                              (``dbf_horizontal_output``)
Chroma staging        1       chroma rows 1 to 14, both planes     1,120
====================  ======  ===================================  =========

An item is complete when its luma and chroma results, or its copied chroma,
are all in its output buffer. In 4:4:4 at one lane an item with chroma lines
completes four cycles after its luma results. The write-back uses ports 3 and
7, offered banks ``r + 4`` and ``r``, in four or eight cycles, in issue order.
Each starts as soon as its item is complete and the previous write-back has
ended. An item issued at ``t`` with reads of ``4R`` cycles is complete by
``t + 4R + 20``, and since no write-back takes longer than its item's reads, each
write-back starts by ``t + 28`` and ends by ``t + 28 + 4W``. The item four places
later lands its first result no earlier than ``t + 4R + 28``, and no earlier
than ``t + 36`` when ``W`` is 2, which is the last cycle of that write-back.
Four output buffers are therefore needed, and three would be overrun by four
cycles. The line-buffer rows of unit row 0 are read at ``rotation[1:0]`` = 1
and written back at 2. A window starts only after the line-buffer copy of the
window above has finished. The copy's count of finished windows comes from
the output at the far end of the floorplan and is registered in the pass
before the start compare, so a window starts at the earliest in the second
cycle after that copy has finished. The pass reports finished unit rows and windows to
the output in order.

The RTL asserts that every read returns as issued, that no record needs rows
outside the CTU, that both lanes have the latency set in the pass, that no
result or copy lands in an output buffer before or during its write-back, that
an odd item is never taken before the even item of its group in the unit row
above, nor an even item before the odd item of its group in the unit row
above, that no two items' chroma lines meet in a lane, that the staging
register is not loaded between an item's load and its last Cr line or copy,
and that unit rows finish in order.

4.9 Line buffer
---------------

``dbf_line_buffer`` holds the rows above the CTU row in the ten 256x256 macros
as section 6.2 gives. Four users share one request a cycle, each in its own
phase of the rotation, as listed below.

================  ===============================================  =============
User              Access                                           rotation[1:0]
================  ===============================================  =============
Output            read of words A and B for band 0                 0
Horizontal pass   read of words A and B for unit row 0             1
Horizontal pass   write of word A after filtering                  2
Copy              write of word A, and of word B at the third      3
                  group of a triple or at the end of a row
================  ===============================================  =============

The request is registered before the macros, and read data is registered three
cycles after the request. Write data stays in the users' own registers through
the cycle after the request. The chroma of row 62 of a triple's first two
groups is held in two 80-bit registers until word B is written.

A window boundary can split a triple. The boundary at group 14 splits the
triple of groups 12 to 14, so groups 12 and 13 are copied with window
``(0, y)`` and group 14 with window ``(1, y)``. In a picture two CTUs wide
window ``(1, y)`` is the one just before window ``(0, y + 1)``, which the
horizontal pass may start once the copy of the window above has finished
(section 4.8), so the readers of window ``(0, y + 1)`` can reach groups 12
and 13 before word B is written. The line buffer therefore keeps the triple
and the number of its positions that are held and not yet written. A read of
such a position, by the horizontal pass or the output, returns the held
register instead of the macro's word, in the same cycle as a macro read.
Every other split, in wider pictures, is served in the same way. The copy
writes its groups in order and at most one every four cycles, so a held
register is not replaced before a read that takes it returns. The RTL
asserts that requests never meet, that words A and B of one group lie in
different macros, that no group lies beyond 7,680 samples, and that no held
register is replaced under a read that takes it.

4.10 Sample output
------------------

``dbf_pix_out`` emits each window in bands of four beat rows. Band ``j`` holds
beat rows ``4j - 4`` to ``4j - 1`` of the CTU and reads rows ``4j - 2`` to
``4j + 1`` (R0 to R3). Beat ``i`` of a group carries the chroma of R[i] and
the luma of row ``4j - 4 + i``, which is R[i - 2] for ``i`` of 2 and 3. For
``i`` of 0 and 1 it is R2 or R3 of the band before, kept per window group in
18 registers of 80 bits, or at band 0 the luma of rows 60 and 61 from the line
buffer, which also gives rows 62 and 63 as R0 and R1. Because R2 and R3 serve
the next band's luma, band ``j`` is read once the horizontal pass has finished
unit row ``j + 2`` in every group.

Five group buffers of four beats are allocated in output order and read on
port 5, offered bank ``r + 6``, in rotation order with the oldest buffer
first. A beat goes through an output register with a skid register behind it.
After the last group of band ``j`` is emitted, band ``j - 1`` is released in
the previous CTU's slot, and at the end of a CTU row in the window's own slot
too. Band 15 is released after the line-buffer copy.

The copy (``dbf_pix_out_copy``) starts on a window once the output has read
that window's line-buffer rows and, except in the bottom CTU row, the
horizontal pass has finished it. For each group it reads rows 60 to 63 through
port 1, from banks ``{~g[0], 0..3}``, then writes word A and the chroma of row
62 to the line buffer.

5 Bandwidth
===========

Each crossbar port has one slot a cycle, 1,024 slots per CTU. A word carries
one beat of all three components, and the horizontal chroma edges fall on the
same unit rows in both formats, so the passes move the same words in 4:4:4 and
4:2:2. The figures are for a full CTU that is neither first in its CTU row nor
in the top or bottom CTU row, with every unit intra so that every edge is
filtered.

With all 4x4 transforms every unit row has a luma edge of length 1, which
reads rows 5 to 10 and writes rows 7 and 8 (section 4.8), and every even unit
row also a chroma edge, which reads rows 4 to 11 and writes rows 5 to 10. At
unit row 0 the working store gives rows 8 to 11 and takes rows 8 to 10. A
group therefore reads 4 + 7 x 8 + 8 x 6 = 108 words and writes
3 + 7 x 6 + 8 x 2 = 61. With all 32x32 blocks the edges are at unit rows 0 and 8. Row 8 reads
all 16 rows and writes rows 1 to 14, and row 0 reads rows 8 to 15 and writes
rows 8 to 14, so a group reads 24 words and writes 21. The words per CTU and
the share of the slots are given below. A pair's share is its words over the
pair's 2,048 slots, the mean of its two ports.

=====  ===============================  ===============  ===============
Ports  Master                           All 4x4          All 32x32
                                        transforms       blocks
=====  ===============================  ===============  ===============
0, 4   vertical pass writes and         1,280 (62.5%)    1,280 (62.5%)
       left-edge reads
1      line-buffer copy reads           64 (6.3%)        64 (6.3%)
2, 6   horizontal pass reads            1,728 (84.4%)    384 (18.8%)
3, 7   horizontal pass writes           976 (47.7%)      336 (16.4%)
5      output reads                     992 (96.9%)      992 (96.9%)
=====  ===============================  ===============  ===============

The merge of section 4.8 leaves these words unchanged, because every item
still reads and writes its own rows once, so the table holds for one and two
chroma lanes.

The horizontal pass is limited by its items and its lanes rather than its
words. With all 4x4 transforms all 256 items are active and none has an
eight-cycle read or write phase. The 128 even items carry eight chroma lines
each in 4:4:4 and four in 4:2:2, and the 128 odd items none. Even and odd
items alternate, one every four cycles, so the items take 1,024 cycles, every
cycle of the CTU, and leave no margin. With all 32x32 blocks both edge rows
are even. The 16 items of unit row 0 take four cycles each, or eight with one
lane in 4:4:4, where the chroma lane sets their pace, and the 16 of unit row 8
take eight, since their reads take eight cycles. The other 224 items are
skipped, at most one a cycle, and the skips are left out of the figures. The
cycles per full CTU are given below.

===================  ======  ======  ==========  ============  ======
Content              Format  Lanes   Luma lines  Chroma lines  Cycles
===================  ======  ======  ==========  ============  ======
All 4x4 transforms   4:4:4   1       1,024       1,024         1,024
All 4x4 transforms   4:4:4   2       1,024       1,024         1,024
All 4x4 transforms   4:2:2   1 or 2  1,024       512           1,024
All 32x32 blocks     4:4:4   1       128         256           256
All 32x32 blocks     4:4:4   2       128         256           192
All 32x32 blocks     4:2:2   1 or 2  128         128           192
===================  ======  ======  ==========  ============  ======

A dual-tree intra CTU in 4:4:4 with 32x32 luma blocks and 8x8 chroma blocks
has chroma lines on all 128 even items. At one lane they take 1,024 cycles
of the chroma lane, and the 16 items of unit row 8, whose reads take eight
cycles, keep that pace because no input buffer stays locked for a
write-back.

With one lane in 4:4:4 the horizontal chroma lane is therefore busy in every
cycle of a CTU with all 4x4 transforms. The merge continues across windows,
so a window takes 1,024 cycles in steady state. Only at the start of a
picture, where the first four even items have no odd items to alternate with,
does the luma lane wait, for 16 cycles. In a picture one CTU wide every window
starts in this way, because it waits for the line-buffer copy of the window
above, and the unit bench gives 1,052 pass cycles per window at one lane (case
``dense_one_ctu``). In the top CTU row unit row 0 has no
edge, so the even cursor starts a unit row ahead of the odd cursor. The
choice between the heads that can issue (section 4.8) lets the odd items go
while the even items wait in the flight check, and the odd cursor is back four
items behind within the first window. Each of the line buffer's four users
has 256 slots per CTU and uses 16. The parameter port takes a full CTU's 545
beats in about 550 cycles.

The rate at the ports depends on the picture width, as the following table
gives for one chroma lane. The figures are cycles per 1,024 input beats in
the top-level bench with pix_out_ready held high, counted from the first beat
of CTU row 1 to the first beat of the last CTU row at the input, and over the
same window rows at the output. The pictures are 640 to 2,048 rows tall, with
the content profiles of the case generator (mixed, long filters, small
blocks, QP offsets and slices; five seeds each at 64 and 128 samples wide,
three at 72 to 96 and at 192, one mixed picture at 104 to 120 and at 320)
or with an edge of bS 2 on every luma 4-sample and chroma 8-sample grid line
(dense), in both formats. The figures come from runs rates_2 (64 and 128),
rates_3 (one mixed and one dense picture at each width) and rates_4 (the
profiles at 72 to 96 and at 192).

=========  ==========================  ==================  ==================
Width      Content                     Input               Output
=========  ==========================  ==================  ==================
64         mixed, long filters, QP     1,024.0             1,024.0 to 1,034.3
           offsets, slices
64         small blocks, 4:2:2         1,024.0             1,024.4 to 1,027.3
64         small blocks, 4:4:4         1,029.9 to 1,050.3  1,082.3 to 1,102.7
64         dense, 4:2:2                1,304               1,304
64         dense, 4:4:4                1,332               1,332
72         every profile and dense     1,397.3             1,394.2 to 1,400.1
80         every profile and dense     1,264.0             1,261.3 to 1,266.8
88         every profile and dense     1,067.6 to 1,082.0  1,066.5 to 1,082.5
96 to 128  every profile and dense     1,024.0             1,024.0 to 1,026.5
192        every profile and dense     1,024.0             1,024.0 to 1,026.0
320        mixed and dense             1,024.0             1,024.3 to 1,024.6
=========  ==========================  ==================  ==================

One CTU per 1,024 cycles therefore holds at the input from 96 samples wide.
In steady state the output then takes 1,024 cycles per CTU as well, except
for occasional waits of 4 to 44 cycles, which it cannot make up within a
picture because it already emits a beat in every cycle.

A picture one CTU wide has no next window to overlap the line-buffer copy,
so the horizontal pass starts a window only when the copy of the window
above has ended. The copy starts when the pass ends that window and takes
255 to 258 cycles, one write every four cycles, so a window takes its pass
time plus about 256 cycles. A pass of up to about 768 cycles keeps the rate.
The pass grows with the edges that the content filters, and with every edge
filtered it is longest, 1,076 cycles at one lane. Pictures one CTU wide
therefore take 1,024 to 1,332 cycles per CTU at the output depending on
content, and 1,332 with every edge filtered. Once the working store has
filled, after about eight CTUs, the input falls to the output's rate. The
table's rows at 64 samples wide are measurements of the named profiles, not
bounds.

Pictures 72 to 88 samples wide, whose second CTU is 8 to 24 samples wide,
take 1,468 to 1,580 cycles per CTU row whatever the content. The cause of
that limit has not been analysed.

The table is measured at one chroma lane. With two lanes, pictures one CTU
wide in 4:4:4 take fewer cycles wherever the chroma edges set the pass,
down to 1,024 per CTU, and 1,304 with every edge filtered. At 72 and 80
samples wide the two lane counts differ by at most 2.5 cycles, and at 88
by up to 14.4 in 4:4:4, where two lanes give 1,067.6 in every picture. In
4:2:2 the second lane changes no figure at these widths. These figures
come from run rates_5.

6 Memories
==========

The block uses 22 macros, the kit's fakeram models, each behind its wrapper.
They are listed below.

====================  ================  =====  ================  ========================
Role                  Macro             Count  Unit              Word
====================  ================  =====  ================  ========================
Working store         fakeram_256x128   8      dbf_xbar          one beat (120 bits)
Line buffer           fakeram7_256x256  10     dbf_line_buffer   24 samples (240 bits)
Parameter line store  fakeram_256x128   2      dbf_strength      four units of 26 bits
Edge-record queues    fakeram_256x128   2      dbf_strength      two records of 62 bits
====================  ================  =====  ================  ========================

A full CTU is 1,024 beats, so the two slots of the working store fill its
eight banks of 256 words, and with the mapping of section 2.6 each bank holds
128 words of each slot.

6.1 Line buffer
---------------

For each group of four columns the line buffer keeps luma rows 60 to 63 (160
bits) and chroma rows 62 and 63 of both planes (160 bits). These are the rows
that the CTU row below reads or changes, because at a CTU row boundary the
luma P length is at most 3 and the chroma filter changes only ``p0``. A row of
7,680 samples has 1,920 groups, which gives 61,440 samples, 2,560 words of 24
samples and ten 256x256 macros. The words are laid out as follows.

======  ====================  ==============  ===================================
Word    Index                 Bits            Contents
======  ====================  ==============  ===================================
A       ``g``                 119 to 0        beat of row 63
                              159 to 120      luma of row 60
                              199 to 160      luma of row 61
                              239 to 200      luma of row 62
B       ``1,920 + g / 3``     ``80 k + 79``   chroma of row 62 of group
                              to ``80 k``     ``3 (g / 3) + k``, pixel ``j``
                                              with Cb in bits ``20 j + 9`` to
                                              ``20 j`` and Cr above it
======  ====================  ==============  ===================================

Word index ``i`` is in macro ``i[11:8]`` at address ``i[7:0]``. The A words
fill macros 0 to 6 and half of macro 7, and the B words the rest, so the A and
B words of one group are always in different macros and one request reaches
both. 240 of each word's 256 bits are used, and in 4:2:2 half of the chroma
bits are zero.

6.2 Parameter line store and queues
-----------------------------------

The line store keeps the fields of the bottom unit row of the CTU row above
that the above-motion records do not carry. Its 26-bit entry holds bdpcm_y and
bdpcm_c, the three cbf flags (a chroma flag including joint_cbcr), qp_y, and
qp_cb and qp_cr after the table and the offset. A row of 7,680 samples has
1,920 units, four to a word in 32-bit slots, so 480 words. The two line macros
hold 240 each, by CTU column parity, at address ``{ctu_x[6:1], column[3:2]}``,
and their other words are used as section 4.3 gives. The vertical queue uses
words 0 to 127 (256 records, one CTU) and the horizontal queue all 256 words
(512 records), half for each unit row parity.

7 Clocking
==========

There is one clock, ``clk``, at 952 ps. The SDC names it ``clk`` in both
modes, which are listed below.

=====  =======  =======  =============================================
Mode   Period   scan_en  Use
=====  =======  =======  =============================================
func   952 ps   0        normal operation
shift  5.0 ns   1        scan load and unload through 16 chains
=====  =======  =======  =============================================

Clock gates are ICGx1 cells behind ``dbf_clock_gate``, with the test enable on
``scan_en``, so every gate is open in shift mode. The clock-tree stage swaps a
gate whose registers form several groups for ICGx8DC, because such a gate
drives its fanout buffers and repeaters over up to 150 um of wire, about 24
fF, which an ICGx4 drove with 58.6 ps of slew at the typical corner. Each
gate's enable is its load enable, ORed with its unit's reset where a register
behind it has a reset. The SRAMs take ``clk`` directly and are enabled by
``ce_in``.

The macros' Liberty models are typical only and give a clock-to-output time of
218 ps and a setup and hold time of 50 ps on every input. The SDC derates them
by 10% each way, to 240 ps and 55 ps, and these figures are estimates. With
balanced clocks every macro input would need 55 ps of hold delay, so the clock
tree clocks each SRAM about 45 ps ahead of its request registers at the fast
corner, which is about 90 to 105 ps at the slow corner. The lead is set at the
fast corner because the macros' hold time is the same at every corner while
the tree's delays shrink by about 40%, so a lead set at the slow corner falls
short where the hold is checked. Each SRAM has a clock buffer of its own
beside its clock pin: at the central channel's edge where the pin faces the
channel, and in the pin channel's rows at the die edge for the turned
line-buffer macros, whose pads and repeaters follow the pin channel up from
the central channel. The hold check then needs only 10 ps from the register's
clock-to-output and wire at the fast corner. The short request path in the
bank's pin channel gives up about 100 ps of setup at the slow corner, and the
return path gains it. The line-buffer write data reach their macros through
long wires and have the least setup slack of the macro inputs.

The clock enters on the north edge above the west tier end, beside the
register port. A trunk of repeaters carries it to the centre of the central
channel, and a balanced spine along the channel feeds branches into each
pin channel and tier end. Below the branches every register sits one clock
gate or level buffer and one group buffer deep, and the tree builder works
only below the group buffers. The skew target is 60 ps between any two
registers at the slow corner, and the clock-pin slew target is 60 ps at the
typical corner, with the tree built to about 45 ps there. The project's
scripts measure skew, insertion delay and the slew at every pin of the tree
at each corner.

8 Reset
=======

``rst_n`` is asserted asynchronously and passes the two-stage synchronizer in
the top level (``dbf_sync``). The synchronizer drives one reset register per
unit (``dbf_reset_stage``), which is placed with its unit and gives the
unit's ``rst_n``. The lanes take the reset of their pass and the chroma grid
mapper that of the strength unit. Each stage is a module of its own, because
synthesis merges equal flip-flops within one module. All eight stages have
the same depth, so every unit enters reset three or four edges after
``rst_n`` falls and leaves it three edges after ``rst_n`` rises.
``rst_n`` must stay low for at least eight rising edges of ``clk``, with the
clock running, as the interface specification gives in section 9.

A reset returns every control register to its reset value, empties every
queue and pipeline, and drops every partial CTU and picture. Control
registers are valid bits, handshake and busy flags, states, counters,
pointers, ownership and slot flags, SRAM chip and write enables and their
sources, status and register-file contents, ``reg_rdata``, and every register
that decides one of these. Registers that hold only data (samples, filter
parameters, decisions, sums, addresses, tags and words whose every use is
qualified by a reset valid bit or state) are not reset. ASAP7 builds a
synchronous reset as a gate in front of D, and with every flip-flop reset
those gates were about 18,000 cells and the reset net the largest fanout of
the block. The bench starts every register from random values, and the
four-state unit bench of the vertical pass checks that pass's control
outputs after reset.

Every clock gate with a reset register behind it is open while the reset is
asserted, so that the register sees it. The SRAMs are not reset, and no word
is read before it is written again. The working store is written before it
is read, the line buffer and the line store are read only for CTU rows below
the first, and a queue word is read only after it is written.

pix_in_ready, par_in_ready, pix_out_valid and reg_ack are masked by the reset
of the unit that drives them, so that each is low in every cycle in which
that unit is in reset. A port therefore never accepts or offers a transfer
while the logic behind it is in reset.

Eight edges are enough. The first stage of the synchronizer can miss the edge
at which ``rst_n`` falls, so the synchronized reset is asserted after two or
three edges and the unit resets one edge later. The port handshake outputs
fall with the unit resets. At the next edge every control register,
including those behind clock gates and those that drive the port outputs,
takes its reset value, since none is cleared over several cycles. A reset of
eight edges holds the unit resets asserted for at least five edges, of which
one is needed.

9 Scan
======

The block has 16 scan chains, with ``scan_in`` and ``scan_out`` on the north
edge. The RTL declares the scan ports and ties ``scan_out`` low until the
chains are stitched. Synthesis maps flip-flops to DFFHQNx1 and never to
DFFHQx4. After the floorplan an odb script swaps every flip-flop for SDFHx1,
and after global placement it stitches the chains by location. The chains are
balanced to within one flip-flop, start and end at the north edge, and none
ends on a synchronizer's first stage. The scan ports stand at the north-west
and north-east corners, up to 290 um from the first and last flip-flops of
their chains, so the clock-tree stage gives each port wire a buffer at the
port and a repeater every 60 um. A scan shift simulation flushes every chain.

10 Floorplan and power grid
===========================

The outline was fixed at RTL freeze from the synthesized area (section
10.1). The macro order, the pins, the tier ends, the fences of the bank
registers and the power grid follow the data flow and are set by the
floorplan, grid and placement stages from the flow's settings. Placement
figures in this section come from runs place_15 to place_23 (the run
records of the routable floorplan, of placement repair and grid, and of
the line-buffer channels).

10.1 Outline
------------

The outline is a rectangle 1.6 times as wide as it is tall, and cells fill 50%
of the area that macros and halos leave free. The macros take about three
quarters of it. The cell area after the scan swap, with the 16% repair
allowance, is taken as 7,000 um2, an estimate pending the first synthesis. The
terms of the core area are listed below.

==========================  ======================================  ==========
Term                        Derivation                              um2
==========================  ======================================  ==========
fakeram7_256x256            10 x 33.25 x 84.0                       27,930
fakeram_256x128             12 x 16.72 x 84.0                       16,854
Pin-edge halos              22 x 1.08 x 84.0                        1,996
Cells at 50%                2 x 7,000                               14,000
Core                                                                60,780
==========================  ======================================  ==========

At 1.6 to 1 the core is 311.8 x 194.9 um, and the die is 1.08 um larger in
each direction for the core margin. A tier of macros is 5 x 33.25 + 6 x 16.72
= 266.6 um wide, which leaves 45.3 um across the six pin channels of a tier,
about 7.5 um each with its halos. The two tiers of 84 um leave a central
channel of 26.9 um. Whether the bank pin channels hold the bank registers, 272
flip-flops for each bank, is checked at the first floorplan. The outline is
fixed at RTL freeze from the measured area, as given at the end of this
section.

The floorplan stage computes the outline from the synthesized netlist. For
synth_4 (run place_8) the terms are the following.

==========================  ======================================  ==========
Term                        Derivation                              um2
==========================  ======================================  ==========
Cells, synthesized          168,015 cells                           23,199
Scan swap                   34,850 flip-flops to SDFHx1             2,541
Cells with repair           x 1.16                                  29,858
Macros and halos            as above                                46,780
Core                        (macros, halos, 2 x cells) on the grid  106,769
==========================  ======================================  ==========

At 1.6 to 1 the die is 414.7 x 259.2 um. The tiers need 298.5 um of the
413.6 um core width, with pin channels of 4.3 to 7.5 um that hold the
flip-flops wired to their macros' pins and one repeater per pin at 50%.
The 115.1 um left over goes to the tier ends, 57.5 um in the west and
60.8 um in the east, where the input and output registers stand. The
central channel is 90.1 um tall. The outline therefore holds the macros and
their pin channels, with cells at 49.8% of the free area before repair and
45.5% after placement and repair.

The RTL is frozen at synth_6, which is synth_5 with the rewrites that the
four-state Icarus run needs. From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.
The outline is fixed from the floorplan run of synth_5
(place_9) in the following table. The flow's setting ``frozen_outline``
holds the die size from then on, so that a later netlist keeps the outline.

==========================  ======================================  ==========
Term                        Derivation                              um2
==========================  ======================================  ==========
Cells, synthesized          162,034 cells                           22,464
Scan swap                   34,478 flip-flops to SDFHx1             2,513
Cells with repair           x 1.16                                  28,973
Macros                      10 x 33.25 x 84 + 12 x 16.72 x 84       44,784
Pin-edge halos              22 x 1.08 x 84.0                        1,996
Core                        (macros, halos, 2 x cells) on the grid  104,991
==========================  ======================================  ==========

At 1.6 to 1 the die is 411.264 x 257.040 um and the core 410.184 x 255.960
um. Cells with the repair allowance fill 49.8% of the 58,211 um2 that the
macros and halos leave free (the difference from 50% is the rounding of the
outline to the placement grid). The tiers need 298.5 um of the core width,
which leaves 111.7 um at the tier ends, and the central channel is 87.9 um
tall. After placement and repair place_9 used 45.9% of the free area.

The frozen RTL synthesizes to 162,338 cells and 22,483 um2 (synth_6), with
147,921 cells counted by the size check. With the repair allowance its cells
fill 49.8% of the free area of the same outline.

10.2 Macro placement
--------------------

The macros stand upright in two tiers, one along the south edge and one along
the north edge, with the central channel between them. Each macro has its
signal pins on one side edge: from one end, the read data (0 to 37 um), the
write data (39 to 76 um), then address, control and clock. The parameter
macros and the banks turn their address, control and clock pins to the
central channel: the south tier uses R0 and MY and the north tier MX and
R180. The line-buffer macros are mirrored in y (south MX and R180, north R0
and MY) and turn their read-data pins to the channel, so that their clock
pins stand at the die edge; a mirrored macro stands 0.024 um off the tier's
row, which keeps its pins on M4 tracks. Macros stand in pairs that face each
other across a shared pin channel, and the backs of neighbouring pairs abut.
Halos are kept only on pin edges.

Each tier holds, from west to east, the two parameter macros, the four
working-store banks and the five line-buffer macros. The banks of the two
tiers face each other across the central channel, with the crossbar between
them. The line buffer's only users (the horizontal pass, the output and the
line-buffer copy) stand east of the banks, so no line-buffer bus crosses the
banks or the crossbar. The line buffer's read select takes each data bit
from eight macros of both tiers, and its write data go to the same macros,
with a bit's pins at one height on every macro of a tier. The select joins
the macros of each pin channel first, in an instance of its own that
synthesis keeps (macros 0, 1, 5 and 6, then 2, 3 and 7, then 4), so that
each channel sends one partial word along the central channel. Joined as
one AND-OR, its gates paired macros of different channels, a different
pair for each bit, and 725 of the 1,538 tracks that overflowed in groute_35
lay over the macros between those channels. The first four
line-buffer macros of each tier face each other in pairs, and the fifth
faces west into a channel of its own against the back of the fourth, so
that a bit's pins stand in three channels rather than 70 um back across two
macros from the tier end (groute_20).

With the read-data pins at the far end, the select's wires between channels
ran across the macros on M6 inside the 37 um band of those pins, the only
horizontal layer over a macro, and most of the global-route overflow lay
there and in the channel beside it (groute_25: 3,032 and 3,141 of 7,536
tracks). Turned to the channel, the read pins lie at most 37 um from it, and
the wires between channels reach its horizontal layers M2, M4 and M6. The
write data, which fan out from the users' write registers to seven or three
macros, keep the band over the macros. The overflow fell from 7,536 to
2,697 tracks (groute_26 on place_26), and to 1,413 with the bank fences'
inverters (groute_28 on place_28, section 10.5). With the fifth macro
facing east again it rose to 3,743 (groute_29). The run record of the
read-pin orientation gives these runs. The macro
positions of the first floorplan are listed below (south tier, x of the west
edge; the north tier has the same columns). The current positions are in the
floorplan report of each run.

==========================  ==========  ========  ==================
Macros                      Role        x (um)    Orientation
==========================  ==========  ========  ==================
strength store 0, 1         parameters  75.006    MY, R0
bank 0, 1 (north 4, 5)      banks       112.766   MY, R0
bank 2, 3 (north 6, 7)      banks       153.226   MY, R0
line buffer 0, 1 (5, 6)     line        193.686   MY, R0
line buffer 2, 3 (7, 8)     line        264.506   MY, R0
line buffer 4 (9)           line        336.190   MY
==========================  ==========  ========  ==================

The logic follows the data flow along the central channel: the input
registers, the strength unit, the sequencer and the vertical pass in the west
tier end and along the parameter macros, the crossbar between the bank
groups, the horizontal pass and the line buffer's multiplexers along the
line-buffer tiers, and the output with its registers in the east tier end.

10.3 Pins and layers
--------------------

The west and east pins are on M4 in the central channel, each edge at one
pitch of a whole number of M4 tracks, the widest at which its pins fit in the
channel less 1 um at each end (0.432 um for the 188 west pins, 0.672 um for
the 122 east pins). The order and positions are given in the interface
specification, and the floorplan check compares every pin with that table.

The north pins are on M5. Scan chains 0 to 7 stand above the west tier end
from 4.5 um, at 2 um a chain, and the register port, ``clk``, ``rst_n`` and
``scan_en`` follow at four tracks a pin, from 24.5 to 39.5 um. Scan chains 8
to 15 stand above the east tier end. No north pin lies above a macro, so no
port wire needs to cross one, and the sequencer and the register port's
flip-flops stand under their pins. The scan chains are stitched by location
after placement. Chains whose flip-flops lie between the tier ends reach
their pins along the channel or over the north macros on M5 to M7, in shift
mode only.

Signals route on M1 to M7, and the macros block M1 to M4, so signals cross
them on M5 to M7. Every third M7 track across the outline, at a pitch of
192 nm, is reserved for the top level. The flow defines M7 tracks only on
the other two, the power grid places no M7 shape on a reserved track, and
the LEF abstract leaves those tracks free.

10.4 Power grid
---------------

The grid has M1 and M2 rails under every cell row and M8 and M9 straps, with
via stacks from M9 to the rails and to the macros' M4 supply pins. The M9
straps are the block's supply pins. Each macro has a VDD and VSS pair of M9
straps for every 8.36 um of its width, each tier end a pair for every
8.36 um, and each pin channel that holds cells its own pair over its rows,
with a stack on every rail, because the macros on both sides block M1 to M4
and the channel's rails reach no other strap. In the tier ends and pin
channels the two straps of a pair stand at its first and third quarter. A
channel that holds no cells keeps only its two halos and has no rows. M8
straps run along the central channel on two of every eight rails.

A tier end at a die edge starts with a half pair, 4.18 um wide, whose rails
end at the edge and are fed from one side only. With full pairs a rail ran
6.6 um past the last strap of its net, and those rail ends dropped most in
the estimates of place_21 and place_28. M9 straps wider than 0.5 um need
0.5 um to their neighbours, and wider than 1 um need 1 um, but pdngen cut the
second strap of a pair back to the tiers, or dropped it, wherever two wide
straps stood 1.1 um or less apart, as in every pin channel but the store's.
A pair that cannot keep 2.4 um between straps of 1.6 um therefore takes
straps of 0.48 um.

The stacks cost routing tracks: each one puts a pad on M3 to M7 at every rail
of its net, and a column of them fences the east-west buses on M4 and M6. In
the central channel the rails reach the straps only at chosen column pairs.
Walking east from the west tier end, a pair is kept where the next one would
leave a gap wider than the region's pitch, 10 um along the parameter and
line-buffer macros, which keeps every pair there, and 20 um over the
crossbar, where the buses to and from the banks run east and west. In the
east region each kept column feeds one rail of its net in two, and the next
column of that net the other, so that every rail is still fed from both
sides, 16.7 um apart. Rails under the M8 straps keep every stack, which joins
those straps to the M9 straps. The two rails next to each tier keep every
stack, which joins the pin-channel straps to the rest of the grid, and the
tier ends keep a stack on every rail. Each stack has one cut per via layer,
since stacks of two or more cuts side by side put their M7 pads on reserved
tracks.

pdngen drops a stack from each M9 strap to every supply stripe of an SRAM
below it, one every 0.384 um, 876 over one line-buffer macro. Only one
stripe pair in four keeps its stack, which still gives a 256x256 macro 224
stacks for the few mA that it draws.

The rail pitch follows from the drop along a rail between two stacks and in
the stack itself. A VDD rail feeds the two rows on its sides, 0.54 um of
rows. The M1 and M2 rails in parallel have 27.9 ohm/um (70.4 and 46.2
ohm/um), and a stack from M2 to M9 has 81 ohm in its seven cuts. Fed from
both ends, a span of length L at a current of i per um drops ``i r L^2 / 8``
at its middle, and each stack carries ``i L``. At the 2.4 uA/um mean of the
timer's default activity on place_15 a span of 16.7 um drops 2.3 mV in the
rail and 3.2 mV in the stacks.

``flow/scripts/report_ir.tcl`` (``make ir-estimate``) gives the estimate
with OpenROAD's drop analysis on the clock tree's database. Without a tree
the clock net has no buffers, and its slew put 1.76 W into the flip-flops
on place_30. Every net but the clock toggles 0.25
times a cycle, and each macro draws its Liberty power and the
specification's 3 or 2 mW, as the sign-off's power check counts them. The
sustained 4:4:4 workload of signoff_2 toggled a net 0.083 times a cycle on
average and 0.23 at most in any unit. The timer's default activity, used
before, put 45.7 mW in the horizontal pass's luma lane, where the workload
puts 4.1 mW. The analysis feeds each net at its block pins, the M9 straps,
as sign-off does. The estimates are listed below (run record of the
channel's stacks).

==========  ========  ==============================================  ==========  ==========
Run         Layout    Grid and estimate                                VDD         VSS
==========  ========  ==============================================  ==========  ==========
signoff_2   route_2   earlier grid, sign-off at the workload           19.8 mV     24.3 mV
ir_31       route_2   earlier grid, default activity                   201.8 mV    96.9 mV
ir_32       route_2   earlier grid, activity 0.25                      25.2 mV     25.4 mV
ir_25       place_28  grid of 0d5c4b0, default activity                45.9 mV     35.1 mV
ir_28       cts_26    grid of 0d5c4b0, activity 0.25                   9.98 mV     9.36 mV
ir_29       cts_26    half pairs and narrow close pairs, 0.25          9.98 mV     9.36 mV
ir_33       cts_26    as ir_29, east channel rails every second        17.2 mV     16.4 mV
                      column, SRAM stacks one pair in four, 0.25
==========  ========  ==============================================  ==========  ==========

The estimate at 0.25 reads 1.27 times the sign-off's drop on VDD and 1.05
times on VSS on route_2, with the same worst VSS node (an SRAM clock
buffer). On cts_26 the worst points are clock buffers at the line-buffer
channels' mouths, where the pin channels' straps have no stacks in the
central channel.

10.5 Crossbar and bank wiring
-----------------------------

The bank request and return registers (stages 1 and 3 of a bank access) stand
in the pin channel of their bank, so the wire between them and the SRAM pins
is short, while the 8:1 multiplexers sit in the central channel at the
channel's mouth. The placement holds them there by an exclusive fence over
the rows of each bank pair's channel in each tier, four fences of 502
registers each. A bank pair's channel is sized for its registers alone at
45%: 183.0 um2 of scan flip-flops in each tier need 4.82 um of rows over the
84 um of the macros, so the channel is 4.86 um of rows and 7.02 um with its
two halos. A register that drives its SRAM pin through an inverter, as a
QN output does, or reads it through a buffer, keeps that cell in its fence
beside the pin, so that the bit does not leave the channel: each fence then
holds 760 cells, 48.3% of its rows (place_28). Left to the placer, these
cells stood partly in the central channel (place_26).

The placer diverged with the fences in its run, so the channels' rows are
blocked while it runs, which keeps every other cell out of them, and the
fences are made afterwards. Each register then moves to the height of the
SRAM pin that it drives or reads. Repair places buffers on the lines over
the macros, since the resizer knows no placement blockage. Before
legalization such a cell moves along its row to the nearest rows that it
may use within 20 um, and joins a bank channel's fence where that is
nearest, and only the rest move to the central channel's edge.

The long stages of a bank access are the lane address register to the bank
request register (edge 0 to 1) and the bank return register to the lane data
register (edge 3 to 4). Each has about 675 ps at SS for the 8:1 multiplexer
and the wire: 952 ps less the 30 ps setup uncertainty, 80 ps of skew (the
first trees gave 177 ps at SS, and the target is under 60 ps), about 110 ps
for the flip-flops' clock-to-output and setup at SS, and about 55 ps of 5%
derate on the data and the uncommon clock paths. A buffered wire of
300 um takes about half of it. Each master's lane registers stand on its
crossbar side. The output master needs no stage beyond the bank access:
its lane data register is the crossbar's own (``lane_data`` of ports 1 and
5), and the output's group buffer rows load from it in the next cycle, so the
wire to the east tier end has a cycle of its own.

The routed lengths below come from the final layout of run route_2, made on
the earlier floorplan with the banks at the die's centre (one round of
detailed routing, 88,899 router violations left), measured by
``scripts/report_bank_routes.tcl``. Request nets run from the bank
request registers to the SRAM inputs, return nets from the SRAM outputs to the
bank return registers, repeaters included. The longest connection is the
longest single path, with the nets on its way added.

====  =====  =======  ========  =========  ==========  ========  =========  ==========
Bank  Tier   x (um)   Request   Request    Longest     Return    Return     Longest
                      nets      wire (um)  (um)        nets      wire (um)  (um)
====  =====  =======  ========  =========  ==========  ========  =========  ==========
0     south  164.9    381       2,728.2    61.5        120       11,262.3   133.7
1     south  189.1    468       3,115.4    86.7        120       10,334.8   127.3
2     south  205.8    508       3,224.1    89.9        120       9,985.9    151.1
3     south  230.0    461       3,600.1    83.5        120       7,287.7    146.2
4     north  164.9    361       4,572.5    96.2        120       13,294.8   140.4
5     north  189.1    361       4,029.8    84.8        120       11,873.1   133.7
6     north  205.8    467       4,249.7    92.7        120       14,811.7   160.6
7     north  230.0    314       5,694.8    99.1        120       15,852.7   181.0
====  =====  =======  ========  =========  ==========  ========  =========  ==========

In route_2 the return side carried most of the wire, 61 to 132 um a net on
average, against 6 to 18 um on the request side, because the return
registers were left to the placer. The slack of each access stage is
reported by ``scripts/check_bank_paths.tcl``.

10.6 Tier ends and regions
--------------------------

The width that the tiers leave is split between the two tier ends so that
the west region (the west tier end with the parameter macros' span) and the
east region (the line-buffer span with the east tier end) reach one density.
The floorplan stage sums each unit's scanned cell area with the repair
allowance, from the synthesized netlist, into its region, and solves for the
west end. The pin channels are sized first, from their contents: the
flip-flops wired to their macros' pins, the gates on those pins' nets and
one repeater per pin, at 50%, or the bank registers alone at 45%. The
figures for synth_6, before the line-buffer macros were turned, are listed
below; those of the current floorplan follow the regions.

=================  ==========  =======  ==========================================
Channel            Width (um)  Rows     Contents
=================  ==========  =======  ==========================================
west tier end      74.47       74.47    input, strength, sequencer, vertical pass
parameters         4.32        2.16     repeaters for 1,042 pins (minimum rows)
banks 0, 1         7.02        4.86     bank registers at 45%
banks 2, 3         7.02        4.86     bank registers at 45%
line buffer 0, 1   4.32        2.16     repeaters and flip-flops (minimum rows)
line buffer 2, 3   5.18        3.02     repeaters and flip-flops
line buffer 4      1.08        none     faces the east tier end
east tier end      40.20       40.20    output, part of the horizontal pass
=================  ==========  =======  ==========================================

The tiers need 295.51 um of the 410.18 um of core width, which leaves
114.67 um to the tier ends. The regions then hold the cells below, with the
repair allowance, against their free area.

===========  ===========================================  ==========  ==========  =======
Region       Units                                        Cells um2   Free um2    Density
===========  ===========================================  ==========  ==========  =======
west         u_pix_in, u_strength, u_sequencer,           12,159.5    22,744.6    53.5%
             u_vertical_pass, resets
crossbar     u_xbar                                       2,552.4     8,750.7     29.2%
east         u_horizontal_pass, u_line_buffer, u_pix_out  14,276.8    26,715.8    53.4%
===========  ===========================================  ==========  ==========  =======

The crossbar region cannot reach the same density, since the banks' span is
fixed by the macros. Its spare rows take cells of the passes beside it.
Global placement runs at a target density of 0.60. A placement at 0.50,
nearer the utilization, was made (place_16), but its global route stopped
on a usage counter's overflow (GRT-0229), so it could not be judged.

The netlist after the frozen RTL (189,499 cells, 25,880 um2), whose
horizontal pass holds a chroma staging register and four output buffers,
moves the split. Its floorplan report gives a west tier end of 62.10 um and
an east tier end of 52.57 um, with the west, crossbar and east regions at
62.6%, 28.6% and 62.5% of their free area with the repair allowance, and
cells with the allowance at 57.5% of the whole free area. Its detailed
placement (place_17) uses 52.4% of the free area against the 50% target,
which the locked outline cannot meet without a cut of logic.

The current floorplan (synth_10) counts the gates on the macros' pins in
the channel widths, and its fifth line-buffer macro faces west into a
channel of its own. Without the gates the line-buffer channels held the
select's gates at over their density, and the resize stage's setup repair
took 28 minutes or more against 12 (run record of the read-pin
orientation). Its channels are given below.

=================  ==========  =======  ==========================================
Channel            Width (um)  Rows     Contents
=================  ==========  =======  ==========================================
west tier end      61.83       61.83    input, strength, sequencer, vertical pass
parameters         4.75        2.59     flip-flops, gates and repeaters
banks 0, 1         7.02        4.86     bank registers at 45%
banks 2, 3         7.02        4.86     bank registers at 45%
line buffer 0, 1   5.40        3.24     flip-flops, gates and repeaters
line buffer 2, 3   6.80        4.64     flip-flops, gates and repeaters
line buffer 4      4.32        3.24     faces west, against line buffer 3
east tier end      46.47       46.47    output, part of the horizontal pass
=================  ==========  =======  ==========================================

The tiers need 301.89 um of the core width, which leaves 108.30 um to the
tier ends. The west, crossbar and east regions hold 62.5%, 28.7% and 62.5%
of their free area with the repair allowance.

10.7 Routability
----------------

A floorplan is judged at global placement and with a global route of its
detailed placement (``make place-congestion``), on the routing stage's layer
adjustments, and the congestion map is drawn beside the placed picture
(``doc/images/congestion.png``). Detailed routing starts only from a global
route without overflow. The global placement of place_15 routed with 120
overflowed tracks after five rounds, and its stitched database, with the
bank registers in their fences, with 135. Its detailed placement routed
with 14,079, because 6,472 cells that stood in the bank channels, over the
macros or in their halos had been moved to the central channel's edge
before legalization. The detailed placement of the
current netlist (place_17), with the channels blocked for the placer and
cells moved along their rows, routed with 8,412, about 6,500 of them over
the line-buffer tiers and the east tier end on the horizontal pass's input
and output nets, and 8,938 with the grid of section 10.4.

The density target (0.60) stands just above the cells' own share of the
free area (0.56), so the placer spreads the cells over nearly all of it.
Its routability rounds judge congestion with the global router at the
routing stage's layer adjustments. With the placer's default estimate,
which counts no layer, macro blockage or grid pad, one netlist placed on
four and on eight threads ended at 159 and 48,698 overflowed tracks and
-137.5 and -515.1 ps of setup (place_32, place_31). With the router it
ended at 95 tracks and -1.5 ps (place_34). The run record of the read
select and the routability rounds gives these runs. The floorplan is open
on this item until a global route ends without overflow.

11 Sizing
=========

``CHROMA_LANES`` is the parameter of ``dbf`` that sizes the chroma lanes. Each
pass builds the smaller of ``CHROMA_LANES`` and 2 lanes, because two lanes
finish both planes in step with the luma lane, so values of 3 and 4 build the
same logic as 2. With one lane each pass filters the planes in turn, the
vertical pass one step apart and the horizontal pass beside the luma lines of
two successive items (section 4.8).

The value is the one whose full synthesis comes nearest 48,000 cells. The
first full syntheses gave the totals in the following table, recorded in the
run record on the choice of ``CHROMA_LANES``.

==============  ==========  ============  =============
CHROMA_LANES    Cells       Flip-flops    Cell area
==============  ==========  ============  =============
2               210,456     36,329        27,621 um2
1               184,963     34,958        24,914 um2
==============  ==========  ============  =============

``CHROMA_LANES`` is therefore 1. Both counts are about four times the plan,
and above the 144,000 cells that the size check allows. The luma lanes carry
their 160-bit lines and decision lines in flip-flops through six stages, and
the pass windows and the output's luma delay are flip-flops. Without the
reset on data registers (section 8) synthesis gave 168,015 cells, 153,140
of them counted by the size check, which leaves buffers and ties aside. With
the crossbar ports kept to their roles (section 4.2) and the outer samples
dropped from the horizontal luma lane (section 4.5) it gives 162,034 cells,
147,630 of them counted, which is still above the limit.

With one lane the vertical pass keeps 1,024 cycles per CTU in both formats,
because its steps run at the input rate whatever the content, with the Cb
lines of an edge step and the Cr lines in the step after it. The horizontal
pass, in the schedule in which one lane took the planes of each item in turn
in eight cycles, gave a 4:4:4 window whose groups all carry chroma edges 2,048
cycles, as its unit bench measured on a window with an edge on every unit row
(case ``dense_444``). The 4:4:4 and 4:2:2 workload runs of the bench, whose
content is mixed, still reached 1,024.0 cycles per CTU. The schedule of
section 4.8 alternates even and odd items. On the RTL that follows it, the
unit bench gives 1,024 output cycles per full window at one lane for the
cases ``dense_444``, ``dense_422_full`` and ``dual_tree_444``, and 248 pass
cycles per full window for ``blocks32_444``. It adds the chroma staging
register (1,120 flip-flops), two output buffers and the chroma of rows 1 to 3
and 12 to 14 in every output buffer (4,320 together), and about 460 more in
the second record stream, the second cursor and the horizontal queue's second
read side.

12 Results
==========

The figures of this section come from the runs named with them. Those
that need a layout come from the final layout of run final_6, which is
not signed off, timed with the parasitics of its whole sign-off run
(signoff_3). Its RTL holds the mends of findings P1 and W1 of the design
review record. The runs are recorded in the run record of the corrected
die-aspect goal and the routed layout.

12.1 Bank access latency
------------------------

The worst bank access latency of each simulation is given below. The bench
reads it from the crossbar's status register after the sustained 4:4:4
workload, and the crossbar's assertion checks that every read of every run
takes four cycles.

==========================  ==================================  ==========  =====================================
Run                         Content                             Latency     Source
==========================  ==================================  ==========  =====================================
``workload``                sustained 4:4:4 workload            4 cycles    FIGURE bank_latency, bench run
                                                                            bench_views
``throughput_422``          sustained 4:2:2 workload            4 cycles    assertion on every read, same run;
                                                                            the run prints no figure
``dense_444``,              chroma edges on every unit row,     4 cycles    assertion on every read,
``dense_422``               one chroma lane                                 ``tb/unit/run_horizontal.sh``;
                                                                            no figure
==========================  ==================================  ==========  =====================================

In timing, every access stage has positive setup and hold slack at SS, TT
and FF in final_6, so the four-cycle bound holds there for every lane
and bank. The worst slack of each stage is given below, with the port and
bank where it lies (``all`` for the stages inside a bank). Ports 3 and 7
write only and have no stage 4.

=====  ======  =============  ===========  =============  ===========
Stage  Corner  Setup (ps)     Port, bank   Hold (ps)      Port, bank
=====  ======  =============  ===========  =============  ===========
1      SS      172.1          5, 1         79.4           4, 2
1      TT      337.1          5, 1         59.3           4, 2
1      FF      440.5          5, 1         42.9           4, 2
2      SS      395.5          all, 4       80.7           all, 3
2      TT      538.8          all, 4       38.6           all, 3
2      FF      621.4          all, 4       14.0           all, 3
3      SS      691.6          all, 2       28.6           all, 7
3      TT      689.0          all, 2       75.4           all, 7
3      FF      690.8          all, 2       99.5           all, 7
4      SS      305.2          5, 4         103.7          1, 3
4      TT      473.3          5, 4         71.1           1, 3
4      FF      570.0          5, 4         50.9           1, 3
=====  ======  =============  ===========  =============  ===========

The slack of every stage for every port and bank at the three corners is
kept in ``runs/bank_paths_final_6.csv``, as ``scripts/check_bank_paths.tcl``
writes it. The SRAM figures rest on the macros' typical-only views with a
10% derate, so stages 2 and 3 are estimates.

12.2 Crossbar-to-bank route lengths
-----------------------------------

The lengths below come from ``scripts/report_bank_routes.tcl`` on the final
layout of final_6 (``runs/bank_routes_final_6.csv``, as the script writes
it). A request connection runs from a lane address
register through the request multiplexer and the bank request register to
an SRAM input pin, and a return connection from an SRAM output pin through
the bank return register and the return multiplexer to a lane data
register. Each row gives the port with the longest routed connection to
the bank, the longest and the mean connection of that port in placed and
routed length, and its longest lane leg (lane register to bank register).
Placed lengths add the pin-to-pin spans of the nets on the way, routed
lengths the wire from each driver to the next pin along the routed tree.

====  =====  ==========  ====  ======  ======  ======  ======  ========
Bank  Tier   Direction   Port  Placed  Placed  Routed  Routed  Lane leg
                               (um)    mean    (um)    mean    (um)
====  =====  ==========  ====  ======  ======  ======  ======  ========
0     south  request     5     409.8   142.7   528.3   159.3   524.8
1     south  request     5     406.2   139.9   522.1   155.8   520.5
2     south  request     5     393.2   124.8   511.8   143.7   508.7
3     south  request     5     386.2   125.9   501.3   141.0   499.7
4     north  request     5     395.5   129.0   529.1   149.8   525.9
5     north  request     5     385.5   124.1   521.3   146.1   519.6
6     north  request     5     365.4   108.5   483.6   123.2   479.5
7     north  request     5     371.3   112.1   489.4   126.8   487.8
0     south  return      5     299.6   187.4   306.5   197.1   304.8
1     south  return      1     281.9   180.3   291.0   189.8   288.3
2     south  return      6     277.7   147.7   287.3   154.8   285.5
3     south  return      2     271.5   146.3   307.5   157.2   305.0
4     north  return      1     343.7   218.0   358.7   229.9   355.0
5     north  return      1     281.7   213.6   316.5   224.9   314.3
6     north  return      1     344.5   191.8   351.5   202.9   348.2
7     north  return      1     267.6   181.4   288.5   194.4   286.3
====  =====  ==========  ====  ======  ======  ======  ======  ========

Every bank's farthest request connection is the output port's (port 5),
from 483.6 to 529.1 um routed, with lane legs of 479.5 to 525.9 um. On
the return side the farthest port is 1, 2, 5 or 6, at 287.3 to 358.7 um
routed. The layout's own report counts 53 lane-to-bank connections whose
leg is longer than 300 um, the longest wire that a long stage allows at
SS, so the route-length check fails on final_6 (own_6). Every stage still
meets setup and hold at every corner (section 12.1): the request stage of
port 5 keeps 172.1 ps of setup at SS at its worst bank.
