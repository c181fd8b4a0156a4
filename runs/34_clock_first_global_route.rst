===================================================================================
Runs groute_54 to route_5: the clock routed first in the global-route stage
===================================================================================

1 What was run
==============

The global-route stage now routes the clock nets, globally and in detail,
before the signal nets, as run record 33 (the routed current RTL, section
5) points to, and keeps the clock's wires through its repair. The change
stage buffers the ports and routes again the nets beside the cells that it
adds, and its routing keeps every other wire. The runs are listed below.
groute_54, eco_9 and eco_10 ran on a machine that was shut down while
groute_54 and eco_10 were running; their databases and logs went with it,
and the figures given here for them are those printed before the shutdown.
The machine that followed began with an empty build folder, so the flow was
rebuilt from synthesis.

=================  ==============================================================  ================================
Run                What                                                            End
=================  ==============================================================  ================================
groute_54          the global-route stage with the clock routed first, on cts_37,  ended by the shutdown in the
                   8 threads                                                       signal nets' global route
eco_9              the change stage's repair with port buffers and the neighbour   see section 3
                   rule on a copy of route_4 (experiment), 4 threads
eco_10             as eco_9, with the clock nets beside changed cells keeping      ended by the shutdown
                   their wires (experiment), 4 threads
ci_1b0bc53         ``.ci/run`` in a clean clone of 1b0bc53 with an empty HOME      passed in 43 min; placement
                   (beside groute_55)                                              byte-identical to place_41's
place_41           ``make global-route`` from synthesis on the new machine:        +0.1 ps setup, -8.3 ps hold,
                   synthesis to detailed placement, 8 threads                      30,708.3 um2 (place_40's figures)
cts_38             the clock-tree stage on place_41, 8 threads                     +0.5 ps setup, +9.3 ps hold,
                                                                                   3,842 hold cells, 33,332.9 um2
                                                                                   (cts_37's figures)
groute_55          the global-route stage on cts_38, clock first, 8 threads        stopped in the repair (RSZ-3006)
groute_56          the same with the repair allowed to size registers, 8 threads   see section 2
route_5            the routing stage on groute_56, 10 threads                      see section 4
=================  ==============================================================  ================================

2 The clock routed first
========================

The stage holds every signal net back as a special net, routes the clock
nets globally and then in detail (20 rounds), lets the signal nets go,
extracts the clock wires and prints the register clock arrivals at SS. It
then routes the signal nets globally around the clock, writes that
database beside its output, and repairs slew and setup on the routes as
before. During the repair every cell on a clock net keeps its place, and
the tree's own cells keep their size; a clock net whose pins change all
the same loses its wires, and the stage prints how many did.

The clock part gave the same figures in groute_54, groute_55 and
groute_56, and the same as clockroute_1 (run record 33, section 5), which
ran on 6 threads: 53 violations left by the clock's detailed routing, and
register clock pins arriving between 461.1 ps (the SRAMs, which lead by
design) and 612.1 ps at SS, mean 569.4 ps, with none more than 50 ps after
the mean. In groute_55 the clock's detailed routing took 38 min and peaked
at 22.7 GB on 8 threads. Its first rounds left 10,968, 398, 321, 156,
124, 103, 94 and 82 violations, the later ones between 46 and 73, each
round after the second taking under 3 minutes.

The signal nets' global route then needed 19 of its 20 extra rounds and
ended without overflow in 24 min (2.88 m of wire, usage 56.8% on M2 and
55.8% on M3). In groute_55 the repair stopped at its first buffer: every
cell on a clock net had been made dont-touch, registers included, and the
resizer may not insert a buffer before a dont-touch load pin (RSZ-3006 on
``u_horizontal_pass/chroma_last[61]``, whose load is a lane register of the
horizontal pass). The stage therefore failed after 59 minutes with no
output. groute_56 keeps only the tree's buffers and inverters (11,011
cells, every pin on a clock or supply net) out of sizing, and locks the
places of all 51,797 cells on clock nets; registers and clock gates may be
sized, and a clock net whose pins change loses its wires. The signature
check behind that count was run alone on cts_38: unchanged, it counts no
net; with one clock pad cell moved by 54 nm, it counts that cell's two
nets.

groute_56 ran the stage to its end in 2 h 7 min (06:59 output). The
signal nets' global route took 20.5 min and left no overflow (2.88 m).
The repair fixed slew and capacitance with 1,509 buffers in 926 nets and
429 resized cells, then setup with 20 buffers and 159 resized cells. The
clock nets whose pins changed in the repair, and lost their wires, number
253. The stage ends at:

=====================  ===============
worst setup slack      -8.6 ps
total negative slack   -8.6 ps
worst hold slack       -28.4 ps
standard cell area     33,635.6 um2
=====================  ===============

Against groute_51 (-1.1 ps setup, -63.3 ps hold), hold is better by 35
ps, the clock no longer arriving late behind detours; the paths behind
the remaining -28.4 ps have not been read yet.

3 Change-stage trial on route_4
===============================

eco_9 ran the change stage's repair, with two additions, on copies of
route_4's database and parasitics, on 4 threads (13 min 38 s, peak 9.2 GB):

- Port buffers. Every port but clk and scan_en whose net reaches anything
  other than one buffer, inverter or delay cell gets a buffer of its own
  beside its pin. It buffered exactly the eight ports that so_route4_timing
  found meeting logic directly: par_in_ready, par_in_valid, pix_in_ready,
  pix_in_valid, pix_out_ready, pix_out_valid, reg_ack and rst_n.
- The neighbour rule. Around kept wires, pins of untouched flip-flops
  beside an added cell had been left with no access point (DRT-1231), so
  the nets of every cell within 1 um of a new or resized cell in its row
  lose their wires and are routed again.

The repair found 806 slew and 2 capacitance violations and fixed them with
1,262 buffers and 416 resized cells. Setup went from -64.5 ps (350
endpoints) to -17.7 ps (47 endpoints, TNS -350 ps). Hold, 791 endpoints
down to -59.3 ps, took 1,475 buffers and ended at +5.0 ps after one
single-pin delay cell. 5,808 nets changed, 3,356 cells were new or
resized, and the neighbour rule took the wires of 19,061 more nets, 1,968
of them clock nets; cell area rose to 34,041.9 um2. A census of the clock
nets left without wires found 2,019, of which 7 had global routes over
30 um out of their way (``clock_fanout_67_net`` 128 um): routed again they
would follow the change stage's global routes and bring back the detours
of route_4. The rule therefore leaves the clock nets their wires (eco_10,
ended by the shutdown before its end), and the change stage's routing now
keeps every wire that the repair did not remove, where it had removed every
signal wire and routed all nets again (eco_route_1). Neither the rule
without clock nets nor the incremental routing has run to its end yet.

4 Detailed routing
==================

route_5, the routing stage on groute_56 on 10 threads, failed at the end
of its first round, 45 minutes in (07:44), with DRT-0206 (checkConnectivity
error) in post-processing, on the clock net ``clock_pad_487_net`` from
``clock_pad_487`` to ``clock_pad_1475``, one of the nets whose wires the
global-route stage had kept; its peak memory was not over 8.4 GB when the
log last printed it. The cause has not been found: the net may be one
whose wires the clock's 53 violations left broken, or one whose wire the
repair's locking did not keep whole. Until it is, the routing stage cannot
start from a database with kept clock wires, and no routed layout of this
flow exists.

5 What is left
==============

- Find why ``clock_pad_487_net`` is not connected after the first round
  of route_5 (read its wires in groute_56's database), and either mend the
  clock's wires in the global-route stage or remove the wires of broken
  clock nets there before the routing stage.
- Route, run the change stage (port buffers, neighbour rule, incremental
  routing), make the final layout and run the whole sign-off.
- The routing stage alone takes about three hours, the whole sign-off
  about three and a half, so the layout cannot go from the clock tree to
  sign-off inside one working session.
