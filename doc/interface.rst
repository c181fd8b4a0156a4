==========================================
Encaustic-DBF interface specification
==========================================

.. Ports, streams, registers and outcomes seen at the boundary of dbf

1 Overview
==========

Encaustic-DBF (top module ``dbf``) is the VVC in-loop deblocking filter of a
decoder for one 8K stream at 10 bits, in 4:4:4 or 4:2:2. It receives
reconstructed samples and per-4x4 coding parameters one CTU at a time in
picture raster order, filters every vertical edge and then every horizontal
edge as ITU-T H.266 section 8.8.3 specifies, and delivers the filtered samples
to the SAO/ALF stage. Every interface is synchronous to ``clk``.

2 Ports
=======

The ports are listed in the following table. Every data port is registered
inside the block.

=================  ====  =====  =====  ==========================================
Port               Dir   Width  Edge   Function
=================  ====  =====  =====  ==========================================
clk                in    1      north  main clock, 1.05 GHz
rst_n              in    1      north  reset, asserted low, asynchronous
pix_in_valid       in    1      west   sample beat valid
pix_in_data        in    120    west   sample beat
pix_in_ready       out   1      west   sample beat accepted when valid and ready
par_in_valid       in    1      west   parameter beat valid
par_in_data        in    64     west   parameter beat
par_in_ready       out   1      west   parameter beat accepted when valid and ready
pix_out_valid      out   1      east   filtered beat valid
pix_out_data       out   120    east   filtered beat
pix_out_ready      in    1      east   filtered beat taken when valid and ready
reg_req            in    1      north  register request
reg_we             in    1      north  register write
reg_addr           in    8      north  register word address
reg_wdata          in    32     north  register write data
reg_ack            out   1      north  register acknowledge, one cycle
reg_rdata          out   32     north  register read data, valid with reg_ack
scan_en            in    1      north  scan shift enable
scan_in            in    16     north  scan chain inputs
scan_out           out   16     north  scan chain outputs
=================  ====  =====  =====  ==========================================

The three streams use valid/ready handshakes. A beat is transferred in a cycle
in which valid and ready are both high. Once valid is raised it must stay high,
with the beat unchanged, until the transfer. Ready can rise and fall in any
cycle and never depends combinationally on valid. The parameter stream can run
ahead of the samples, and a CTU's whole parameter stream can be sent before
its first sample beat (section 5.7).

The west and east pins stand in the central channel, south to north in the
order of the following table, on M4 at one pitch per edge. A position is the
pin's centre in um from the die's south-west corner, and the bits of a bus
follow its first bit at the given step. Each pin is 0.24 um long, from the
die edge inwards.

======  ============================  =====  =========  ========
Edge    Bits, south to north          Layer  First y    Step
======  ============================  =====  =========  ========
west    pix_in_valid                  M4     88.140
west    pix_in_data[0] to [119]       M4     88.572     0.432
west    pix_in_ready                  M4     140.412
west    par_in_valid                  M4     140.844
west    par_in_data[0] to [63]        M4     141.276    0.432
west    par_in_ready                  M4     168.924
east    pix_out_valid                 M4     87.852
east    pix_out_data[0] to [119]      M4     88.524     0.672
east    pix_out_ready                 M4     169.164
======  ============================  =====  =========  ========

The north pins are on M5, west to east: scan chains 0 to 7 above the west
tier end, then ``reg_wdata``, ``reg_addr``, ``reg_we``, ``reg_req``,
``clk``, ``rst_n``, ``scan_en``, ``reg_ack`` and ``reg_rdata`` (buses from
bit 0), also above the west tier end, and scan chains 8 to 15 above the east
tier end. Each chain's ``scan_in`` stands two tracks west of its
``scan_out``. No north pin lies above a macro.

3 Picture and CTU order
=======================

A picture is ``W`` samples wide and ``H`` rows tall, both multiples of 8,
with ``16 <= W <= 7680`` and ``16 <= H <= 4320``. Both are set in the
PIC_SIZE register together with the format in CONFIG. The CTU size is 64.
CTUs arrive in picture raster order. A CTU at the right or bottom picture edge
is ``Wc = min(64, W - 64 cx)`` samples wide and ``Hc = min(64, H - 64 cy)``
rows tall, where ``(cx, cy)`` is its position in CTUs.

PIC_SIZE and CONFIG are sampled when the header of the first CTU of a picture
is accepted. After the last CTU of a picture the expected position returns to
``(0, 0)``, and the next header starts a new picture.

4 Sample input
==============

4.1 Beat format
---------------

A beat carries four horizontally adjacent pixels of one row. The pixel in
column ``4j + k`` uses bits ``30k + 29`` to ``30k`` of the beat as follows.

==============  =================  ============================================
Bits            Component          Note
==============  =================  ============================================
30k+9..30k      Y                  luma sample
30k+19..30k+10  Cb                 4:4:4: sample of column 4j+k
30k+29..30k+20  Cr                 4:4:4: sample of column 4j+k
==============  =================  ============================================

In 4:2:2 the chroma of pixel 0 is chroma column ``2j`` and the chroma of
pixel 2 is chroma column ``2j + 1``. The chroma bits of pixels 1 and 3 are
ignored at the input and zero at the output.

4.2 Beat order
--------------

A CTU takes ``Wc / 4 * Hc`` beats. The CTU is divided into bands of four rows
and each band into 4x4 blocks. The beats of a CTU come band by band from the
top, block by block from the left within a band, and row by row from the top
within a block. A full CTU is 1,024 beats in both formats.

5 Parameter input
=================

5.1 Stream per CTU
------------------

For each CTU the parameter stream carries the following beats, in this order.

1. One header beat.
2. For a CTU below the top CTU row, one above-motion record for each 4x4 unit
   of the row of units just above the CTU, left to right, ``Wc / 4`` records.
3. One unit record for each 4x4 unit of the CTU, in raster order of units
   (left to right, rows of units from the top), ``Wc / 4 * Hc / 4`` records.

Each record takes two beats, beat A first. A full CTU below the top row takes
545 beats.

5.2 Header beat
---------------

==========  ================  ===============================================
Bits        Field             Meaning
==========  ================  ===============================================
6..0        ctu_x             CTU column, checked against the expected one
13..7       ctu_y             CTU row, checked against the expected one
14          disable           slice_deblocking_filter_disabled_flag of the CTU
15          left_enable       filter the CTU's left edge (slice or tile edge)
16          top_enable        filter the CTU's top edge (slice or tile edge)
21..17      beta_offset_y     slice_beta_offset_div2, two's complement
26..22      tc_offset_y       slice_tc_offset_div2
31..27      beta_offset_cb    slice_cb_beta_offset_div2
36..32      tc_offset_cb      slice_cb_tc_offset_div2
41..37      beta_offset_cr    slice_cr_beta_offset_div2
46..42      tc_offset_cr      slice_cr_tc_offset_div2
63..47      reserved          zero
==========  ================  ===============================================

An edge on the left or top picture border is never filtered, whatever
left_enable and top_enable say. The offsets and the disable flag of the CTU
that contains ``q0`` apply to an edge.

5.3 Unit record
---------------

A unit record describes one 4x4 luma unit and the left and top edges of that
unit, for which the unit is on the Q side. Beat A is given first.

===========  ================  ==============================================
Beat A bits  Field             Meaning
===========  ================  ==============================================
1..0         mode              0 inter, 1 intra (CIIP included), 2 IBC,
                               3 palette
2            bdpcm_y           intra_bdpcm_luma_flag of the CU
3            bdpcm_c           intra_bdpcm_chroma_flag of the CU
4            cbf_y             luma transform block has coefficients
5            cbf_cb            Cb transform block has coefficients
6            cbf_cr            Cr transform block has coefficients
13..7        qp_y              QpY of the CU, two's complement
19..14       cqp_offset_cb     Cb offset, two's complement (see 5.5)
25..20       cqp_offset_cr     Cr offset, two's complement
26           joint_cbcr        joint Cb-Cr residual, selects table 2
27           tedge_v           left edge is a luma transform block edge
28           tedge_h           top edge is a luma transform block edge
29           pedge_v           left edge is a coding or prediction block edge
30           pedge_h           top edge is a coding or prediction block edge
31           cedge_v           left edge is a chroma transform block edge
32           cedge_h           top edge is a chroma transform block edge
34..33       len_v_p           luma maxFilterLengthP of the left edge
36..35       len_v_q           luma maxFilterLengthQ of the left edge
38..37       len_h_p           luma maxFilterLengthP of the top edge
40..39       len_h_q           luma maxFilterLengthQ of the top edge
41           clen_v_p          chroma maxFilterLengthP of the left edge
42           clen_v_q          chroma maxFilterLengthQ of the left edge
43           clen_h_p          chroma maxFilterLengthP of the top edge
44           clen_h_q          chroma maxFilterLengthQ of the top edge
45           pred_l0           the unit uses reference list 0
46           pred_l1           the unit uses reference list 1
50..47       ref_l0            picture identifier of the list-0 reference
54..51       ref_l1            picture identifier of the list-1 reference
55           dual_tree         separate chroma tree (qp_c in beat B)
63..56       mv1_y_high        bits 17..10 of the list-1 vertical vector
===========  ================  ==============================================

===========  ================  ==============================================
Beat B bits  Field             Meaning
===========  ================  ==============================================
17..0        mv0_x             list-0 horizontal vector, 1/16 sample
35..18       mv0_y             list-0 vertical vector
53..36       mv1_x             list-1 horizontal vector; with dual_tree,
                               bits 42..36 carry qp_c
63..54       mv1_y_low         bits 9..0 of the list-1 vertical vector
===========  ================  ==============================================

A luma length code gives maxFilterLength as ``2 * code + 1`` (1, 3, 5 or 7),
except that code 2 at an edge whose ``tedge`` bit is clear gives 2.
A chroma length bit gives 1 when clear and 3 when set. The decoder derives
edge flags and lengths as H.266 sections 8.8.3.3 and 8.8.3.4 do, including the
subblock edges. At a horizontal edge on a CTU row boundary the block itself
limits luma ``maxFilterLengthP`` to 3 and applies the CTU-boundary forms of the
chroma decisions and filters, which read two rows above the edge.

``qp_c`` is the QpY that chroma uses. In a single tree it is ``qp_y`` and is
not sent. In a dual tree it is the QpY of the luma CU that covers the centre
of the chroma CU.

For IBC units, ``mv0`` holds the block vector and ``pred_l0`` is set. The
reference picture identifiers name pictures, not list indices, so two units
that refer to one picture through different lists give equal identifiers.

5.4 Above-motion record
-----------------------

An above-motion record has the layout of a unit record. Only mode, pred_l0,
pred_l1, ref_l0, ref_l1, mv0 and mv1 are used, and they describe the unit just
above the CTU's top edge. Every other field of the P side of the top edge comes
from the parameter line store.

5.5 Chroma QP
-------------

For each side of a chroma edge and each chroma component, the block maps
``Clip3(-12, 63, qp_c)`` through the chroma QP table of the register map
(table 0 for Cb, 1 for Cr, 2 for either when joint_cbcr is set), adds the
component's offset field and clips the sum to -12..63, as ITU-T H.266,
section 8.7.1, derives the chroma QP of a coding unit. The edge uses the
rounded mean of the two sides' values. The offset field holds the sum of the
picture, slice and CU chroma QP offsets of that component.

5.6 Derivation rules
--------------------

Boundary strength, QPs and lengths follow ITU-T H.266, section 8.8.3. The
points below settle what the records leave to the block.

- A luma length code of 2 at an edge whose ``tedge`` bit is clear gives
  ``maxFilterLength`` 2. Such an edge is a subblock edge, where ITU-T H.266,
  section 8.8.3.4, gives lengths 1, 2 or 3, and length 5 occurs only at
  transform block edges. Edge records and the luma lane carry length 2, which
  allows the weak filter with its second samples and no strong filter.
- A subblock CU, affine or SbTMVP, limits the P side length of the edges
  where it is on the P side to 5. The decoder applies this in the length
  codes.
- An IBC unit refers to the current picture. Its ``ref_l0`` and ``ref_l1``
  fields and its ``mv1`` are ignored, and two IBC units compare block
  vectors.
- A palette unit is not intra for boundary strength. At a prediction edge it
  differs in mode from an inter or IBC unit (bS 1) and has no vectors
  against another palette unit.
- A luma edge exists where ``tedge`` or ``pedge`` is set. Coded blocks count
  only at transform edges, modes and motion only at prediction edges.
- A chroma edge exists only where ``cedge`` is set and on the chroma grid.
  Its bS is 2 when either side is intra, unless both sides have
  ``bdpcm_c`` set, then 1 when either side has the plane's cbf or
  ``joint_cbcr`` set, else 0. Motion is never compared for chroma.
- ``joint_cbcr`` selects table 2 for both planes, each with its own offset
  field, so the decoder writes the joint Cb-Cr offset sum into both.
- The P side of a top CTU edge takes mode, prediction flags, reference
  identifiers and vectors from the above-motion record, and every other field
  from the unit record of the CTU above.
- A chroma side uses ``qp_c`` of its own record when its ``dual_tree`` bit is
  set and ``qp_y`` otherwise. Every dual-tree unit is intra.

5.7 Flow control
----------------

Every parameter beat of CTU ``n`` is taken once every sample beat of the CTUs
before ``n`` has been taken, as long as the output beats are taken. A host may
therefore send each CTU's whole parameter stream before the CTU's first sample
beat. The stream can also run further ahead, up to the limits below.

par_in_ready never depends on par_in_valid. The sample input holds the
contexts of two CTUs, so the header of CTU ``n`` waits for the last sample beat
of CTU ``n - 3``. While the block waits for that header, par_in_ready is low
only until the second cycle after the one in which that sample beat is taken.
Once it rises it stays high until a header is taken, and a header is taken in
any cycle.

Within a CTU the two beats of a record are taken in fixed slots. Beat A is
taken only in even cycles, counting the first cycle after a reset as cycle 0,
and beat B only in odd cycles, so par_in_ready alternates while records are
sent. The first record of a CTU is taken no earlier than the sixth cycle after
its header. par_in_ready is low in the slots of beat A while the record stores
are full. They hold the records of one CTU beyond those that the filter passes
have read, so a unit of CTU ``n`` can wait until CTU ``n - 1`` and the CTUs
before it have been filtered, which needs their sample beats and an output
that moves. It never waits for a sample beat of CTU ``n`` or of a later CTU.

6 Sample output
===============

6.1 Output window
-----------------

The output of a CTU is a window shifted left by eight columns and up by four
luma rows from the CTU. Each output beat carries the luma of beat row ``w`` and
the chroma of row ``w + 2``, so the chroma window is shifted up by two rows.
Samples in the rows and columns left behind are still changed by the next CTU
or by the CTU row below.

For the CTU at ``(cx, cy)`` the window covers the following beat rows and
columns.

=======================  ==========================  ==========================
Bound                    General CTU                 At a picture edge
=======================  ==========================  ==========================
first column             ``64 cx - 8``               0 when ``cx = 0``
last column              ``64 cx + 55``              ``W - 1`` for the last CTU
first beat row           ``64 cy - 4``               -2 when ``cy = 0``
last beat row            ``64 cy + 59``              ``H - 1`` for the last row
=======================  ==========================  ==========================

A beat row ``w`` carries luma row ``w`` when ``0 <= w < H`` and zero luma
otherwise, and chroma row ``w + 2`` when ``w + 2 < H`` and zero chroma
otherwise. Over a picture the block emits ``H + 2`` beat rows of ``W / 4``
beats.

6.2 Beat order
--------------

A window is emitted in bands of four beat rows aligned to multiples of four
(rows ``4k`` to ``4k + 3``), clipped to the window, so the first band of a
window in the top CTU row holds two beat rows. Within a band the beats come
in 4x4 blocks from the left, and within a block row by row from the top.
Windows come in CTU order.

7 Register map
==============

The register port moves one 32-bit word per request. The master raises
reg_req with reg_we, reg_addr and reg_wdata and holds them until the cycle in
which reg_ack is high. reg_ack follows within four cycles and lasts one cycle,
with reg_rdata valid in it for a read. reg_req must be low in the cycle after
reg_ack. Addresses that the table does not list read as zero and ignore
writes, and so do the bits that a listed register does not define.

=========  ============  ====  ============================================
Address    Name          Type  Fields
=========  ============  ====  ============================================
0x00       ID            RO    0x44424601
0x01       CONFIG        RW    [0] format, 0 for 4:4:4, 1 for 4:2:2
0x02       PIC_SIZE      RW    [12:0] width W, [28:16] height H;
                               reset value 7680 x 4320
0x03       STATUS        RW    [0] busy (RO), 1 while a picture is open,
                               from 4 cycles after its first header is
                               taken until 1 cycle after its last output
                               beat is taken (a stalled last beat keeps
                               it open);
                               [1] position mismatch, write 1 to clear
0x04       MISMATCH_POS  RO    [6:0] expected cx, [14:8] expected cy,
                               [22:16] received cx, [30:24] received cy,
                               of the first mismatch after a clear
0x05       BANK_LATENCY  RW    [3:0] worst working-store read latency in
                               cycles since reset; a write clears it
0x06       CTU_COUNT     RO    headers taken since reset, mismatched ones
                               included, modulo 2^32, with a delay of
                               2 cycles
0x07       PIC_COUNT     RO    pictures whose last output beat has been
                               taken since reset, modulo 2^32, with a
                               delay of 1 cycle
0x40-0x52  CQP_TABLE0    RW    Cb chroma QP table
0x60-0x72  CQP_TABLE1    RW    Cr chroma QP table
0x80-0x92  CQP_TABLE2    RW    joint Cb-Cr chroma QP table
=========  ============  ====  ============================================

CONFIG, STATUS, MISMATCH_POS, BANK_LATENCY, CTU_COUNT and PIC_COUNT reset to
zero. Cycle counts in the table run from the cycle of the event to the cycle
in which reg_req rises for the first read that returns the new value.

A chroma QP table maps ``qPi`` from -12 to 63 (76 entries) to a chroma QP in
seven-bit two's complement. Entry ``qPi`` is byte ``(qPi + 12) mod 4`` of the
register at ``base + (qPi + 12) / 4``, in bits 6..0 of that byte. After reset
each table holds the identity mapping.

8 Outcomes where requests meet
==============================

The outcomes below are specified. Every other combination has no interaction.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
header position differs from the expected   STATUS[1] set, MISMATCH_POS
                                            records the first one; the CTU is
                                            processed at the expected position
                                            with the size that position gives
STATUS[1] write-1-to-clear in the cycle of  the bit stays set and MISMATCH_POS
a new mismatch                              keeps the position that it holds
write to CONFIG or PIC_SIZE during a        takes effect at the next picture
picture
write to CONFIG or PIC_SIZE in the cycle    the order is free; write them
in which the first header of a picture is   before the first header or after
accepted                                    it
write to a chroma QP table during a         the order against the edges being
picture                                     filtered is free; write the
                                            tables between pictures
write to BANK_LATENCY in the cycle of a     the measured value wins
read that sets a new maximum
pix_out_ready low                           the block keeps pix_out_valid and
                                            the beat, and stops taking input
                                            once its working store is full
==========================================  ===================================

9 Reset
=======

rst_n is synchronized inside the block by two flip-flops and passed to each
unit through one more register. A reset takes effect at the third or fourth
rising edge of clk after rst_n falls, and ends at the third after it rises.
rst_n must stay low for at least eight rising edges of clk, with clk running.

A reset returns every control register to its reset value, empties every
stream position and pipeline, and drops every partial CTU and picture.
Registers that hold only sample or parameter data are not reset, so
pix_out_data is undefined while pix_out_valid is low. The contents of the
SRAMs are undefined after a reset and are never read before they are written
again. While a unit is in reset, the handshake output that it drives
(pix_in_ready, par_in_ready, pix_out_valid or reg_ack) is low, so no port
accepts or offers a transfer. A reset withdraws an output beat that is
offered and not yet taken, and the stage after the block starts again with
the next picture. In the first cycle after the reset ends the block accepts
a register request and the first parameter beat of a new picture. The sample
beats of a CTU are accepted once the CTU's header has been. scan_out carries
the last flip-flop of each chain and is defined in shift mode only.
