==================================================================
Run route_2: the first routed layout, GDS and a whole sign-off run
==================================================================

1 What was run
==============

From the global route of groute_13, with the flow of commit
98582e4:

* route_2: ``make route`` with ``route_iterations`` set to 0, one round of
  detailed routing on 12 threads, then the antenna check, extraction with
  the kit's rule file and the stage's timing report.
* final_2: ``make final gds FINAL_INPUT=build/flow/5_2_route.odb``, fill
  and stream of the routed database without the change stage.
* signoff_2: ``signoff run signoff/dbf.toml -j 8 -D layout=FOLDER --record``
  on a copy of that final layout, the first whole run on a routed layout.
* The project's own checks of ``make own-checks`` on the same copy, the
  timing-based ones from the run's extracted parasitics.
* eco_1 to eco_4: ``make eco`` on the routed database, four times.

2 Detailed routing
==================

Pin access took 14 minutes and the round 74, with the router's peak at
47.6 GB. The round ended with 88,899 violations (91,546 after the first
round of route_1 on the older global route). The largest groups are on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...    M6
   Metal Spacing      781      0   1812      0   3225      0   1785 ...  6804
   Recheck             38      0  10609      0   7312      0   2290 ...    57
   Short                0      1   5992    222   1524     53   1842 ...  1173
   eolKeepOut           0      0  21090      0   2994      0   4955 ...  1640

The wire is 2,350,491 um long with 2,435,010 vias. After extraction the
stage's slow-corner report gives setup -182.3 ps (TNS -11,515.8 ps) and
hold -63.8 ps, against -38.1 ps and -54.5 ps after global routing. The
worst setup path runs from the line buffer's data_a_select register
through a BUFx2 driving 33 fF at 273 ps slew, and its launch clock arrives
162 ps after its capture clock.

The final stage stopped at first with DPL-0050, because its filler list
held only the LVT fillers while the rows hold three flavours. With the
fillers of every flavour it placed 977,320 fillers, and the stream passed.

3 Sign-off
==========

The checks ended in the following order and state, with the time since the
run's start (from its log). The rows that say "pending row" passed, and
failed only because signoff/pending still held a row for them, which is
now removed.

============  ===========  =======  =============================================================
Check         Verdict      Time     Finding
============  ===========  =======  =============================================================
size          open         66 s     147,921 cells against 144,000
design        pass         100 s
antenna       pending row  132 s    no antenna violation
bench         pass         134 s    14 of 14 items
structure     open         137 s    reg_wdata[15] and [31] unread; no register holds these bits
coverage      pass         306 s
equiv         pending row  341 s    final netlist equal to the synthesis netlist
placement     pending row  534 s
mutants       pass         791 s
lvs           open         1168 s   4,554 shorts
grid          pending row  1452 s
rtl           open         2260 s   15 registers differ, 5,890 unmatched, 218 undecided;
                                    write enables of nine line-buffer macros unmatched
gatesim       pending row  2310 s   every gate-level run passes
drc           open         3356 s   15 of 18 items fail, on a sample of 219 of 1,092 windows
power         pending row  4104 s
macros        pending row  4108 s
parasitics    pending row  6226 s
electrical    open         6230 s   30,227 pins over slew at SS, worst 1.029 ns on the
                                    scan-enable trunk; one pin 0.31 fF over capacitance
slack         open         6241 s   setup -182.3 ps at SS; hold -61.4 / -61.7 / -59.5 ps
                                    at SS / TT / FF on scan inputs
corners       pending row  6241 s
crossings     fail         6299 s   the shift-mode reset entry matches nothing, since shift
                                    mode is not searched; the entry is removed
ir            open         6826 s   VSS 3.47% (24.3 mV) against 3%, VDD passes
exceptions    pass         9522 s
clocks        open         9525 s   port skew 62.0 ps at SS and 52.5 ps at TT against 47.6 ps;
                                    flip-flop clock-pin slew 129.2 ps at TT at 204 pins
constrained   pass         9525 s
sdc           pass         9526 s
routing       open         12624 s  64,692 violations in the router's own check, 8,749 shorts;
                                    no open net, none above M7
goals         pass         12624 s
record        pending row  12624 s  16 figures written to runs/signoff.csv
============  ===========  =======  =============================================================

The run ended ``SIGNOFF FAIL`` after 3 h 30 min. Every check that failed
did so only on a stale pending row; the others that missed are open.
Figures of the run: cell area 30,097 um2, wire 2,350,491 um, power
182.8 mW, setup slack -0.182 ns, hold slack -0.062 ns, 146,860 timed
endpoints. The structure and crossings entries were mended afterwards and
checked with ``signoff run --only structure,crossings`` on the same layout,
where both failed only on their stale pending rows.

The DRC markers by rule, in the sampled windows: M6.S.1 3,215, M4.S.2
815, V4.S.1-2-3 303, M5.AUX.3 286, M8.W.1 198, M8.L.1 198, M5.S.1 154,
M6.S.2 144, M5.S.2 121, M6.AUX.3 108 and fewer in the rest. The M8
markers lie near (186.6, 79 to 85), outside the router's layers, and have
not been examined. A further 101,731 markers lie in rules that the kit's
own blocks break too, which the run does not judge.

4 Own checks
============

============================  =====================================================
Check                         Result on the final layout of route_2
============================  =====================================================
scan-flush                    PASS, 16 chains of 2,154 or 2,155 flip-flops
check_layout                  FAIL, cells use 52.4% of the free area against 50%;
                              every other item passes (SLVT 18.3% of cells, no
                              shape on a reserved M7 track, 420 pins on their edges
                              and in order, macro orientation)
report_bank_routes            FIGURES, longest connection 181.0 um at bank 7
check_clocks                  FIGURES, skew 177.1 / 131.7 / 108.7 ps at SS / TT / FF,
                              bank SRAM clock lead -5.5 to 60.8 ps at SS
check_bank_paths              FAIL, every stage meets setup; stage 1 hold from port 4
                              to bank 1 is -3.8 / -12.8 / -21.7 ps at SS / TT / FF,
                              and at FF stages 2 and 4 miss by 1.3 and 4.4 ps
four-state                    PASS on the RTL, 0 unknown over 7,893 edges
============================  =====================================================

Two own scripts stopped on the first try and were mended:

* ``report_bank_routes`` found no lane data register for read port 0,
  because the frozen RTL puts the lane registers of read ports under
  ``gen_read``. ``check_bank_paths`` reads the same register list.
* Every timing session stopped because 4,277 loaded drivers had no
  parasitics. The clock tree names its buffers and nets after the net they
  drive, with an escaped slash, and the sign-off extraction writes the slash
  plain. The session now renames them to the extraction's spelling.

5 Change stage
==============

The change stage did not complete in four attempts, each stopped inside
``repair_timing`` before any cell had changed:

==========  ==========================================================  ====================================
Attempt     Parasitics during repair                                    Stop
==========  ==========================================================  ====================================
eco_1       extracted, ``global_route -start_incremental`` first        RSZ-0074, net of 10 pins found 1
eco_2       placement estimate set before the incremental start         RSZ-0074, net of 3 pins found 1
eco_3       placement estimate, no incremental start                    signal 11 in the global router's
                                                                        database callback (addDirtyNet)
eco_4       placement estimate set after the incremental start          RSZ-0074, as eco_2
==========  ==========================================================  ====================================

The global routes loaded from the routed database do not reach every pin
of the nets that repair touches, so the incremental router cannot build
their trees. A fresh global route ahead of the incremental start has not
been tried. The committed stage is the one of eco_1.

6 Not checked
=============

The change stage has not run, so the final layout is the routed database
with fill, and the sign-off run judged it without repair after routing.
The four-state run simulates the RTL, not the layout.
