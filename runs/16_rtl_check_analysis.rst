===================================================
Analysis of the rtl check's register differences
===================================================

1 What was run
==============

The rtl check of signoff_2 failed with 15 registers whose next
states differ from the RTL, 5,890 unmatched, 218 undecided, 472 registers
on one side only and the write enables of nine line-buffer macros
unmatched. Its list of unproved points was read against the RTL and the
synthesis log, and three kinds of experiment were made outside the
repository (the experiments are not kept):

* a replay of the flow's Yosys steps on the whole design, which gives
  34,486 flip-flops against 34,478 in the final netlist and logs 189
  flip-flop merges and 21 width reductions;
* the same replay with ``keep`` on every flip-flop, and a flat replay;
* a random simulation of the strength unit's input stage, read as the check
  reads it, against its cut from the synthesis netlist under Icarus, in 15
  runs of 100,000 cycles.

2 What was seen
===============

No functional difference was found. Every one of the 15 differing registers
reads, in the RTL, a register that synthesis merged into an identical twin.
The check pairs registers by name and does not know the two copies are
equal, and it then tries the vectors as recoded state machines, which fails
and reports them as differing.

=====================================  ========================================================
Registers                              Merged register they read
=====================================  ========================================================
u_strength.u_input rows, last_row,     ctu_x and ctu_y, which load exactly as
groups, next_half_groups, expected_y   mismatch_expected_x and mismatch_expected_y (opt_merge)
u_pix_out choice_buffer, choice_pick,  group buffer bits that always equal another bit,
choice_row                             such as group[0] and window_group[0] (opt_merge)
u_xbar port 6 port_read_pending        the horizontal pass's read_port_valid[1], merged with
                                       read_tag[35] (opt_merge)
=====================================  ========================================================

The simulation of the strength input stage found no mismatch in 1,500,000
cycles with about 1,250 CTU headers. The sample output and crossbar groups
rest on the merge log and the RTL, and were not simulated. A bounded proof
from reset was stopped unfinished after 1 h 45 min and proves nothing.

The registers on one side only fall into these groups. They add up to the
345 registers found only in the RTL and the 127 found only in the netlist.

==================================================================  =====  ==============
Group                                                               Bits   Cause
==================================================================  =====  ==============
bank request, access and return stamps of banks 0 to 6              84     opt_merge
luma lane stages s1 to s4, both passes                              108    opt_merge
horizontal pass tags, addresses and read_port_valid                 52     opt_merge
sample output buffer bits and tags                                  24     opt_merge
strength input ctu_x and ctu_y                                      9      opt_merge
line buffer request_group, chroma map strength bit                  3      opt_merge
line buffer macro_write[1] to [9]                                   9      wreduce
vectors of the failed state-machine guesses                         46     both sides
ctu_y in every CTU context copy, current_side[82..95] and others    73     netlist only
chroma lane s0, s1 and tag bits                                     18     not settled
==================================================================  =====  ==============

The 5,890 unmatched and 218 undecided registers all lie downstream of these.
The nine line-buffer write enables come from the same cause: wreduce keeps
one bit of the ten equal macro_write bits, and every macro's we_in hangs off
it.

The netlist-only group is logic that is dead in the flat design but kept
because synthesis keeps the module hierarchy. ctu_y travels in every copy of
the CTU context and is read only by the strength unit, so at least 56
flip-flops serve no function, and current_side[82..95] drives an unloaded
port of the chroma grid mapper.

3 Remedies considered
=====================

* ``keep`` on the merged registers, set from a script in ORFS's
  SYNTH_CANONICALIZE_TCL hook, brings back about 310 flip-flops (0.9%). A
  keep on every flip-flop costs 627 and also keeps 317 constant or dead
  ones, so it would need a list of names to maintain. It does not stop the
  width reduction of macro_write.
* Listing the merged registers under [[retimed]] excuses unmatched and
  undecided points but not the differing ones.
* Flat synthesis removes the dead context copies, but merges 295 groups of
  flip-flops instead of 189.
* The clean remedy lies in the RTL: one register where the RTL holds equal
  copies (ctu_x and ctu_y, the bank stamps, macro_write), and no ctu_y in
  the context copies that do not read it. Each is a change to the frozen
  RTL, with this record as its reason, and takes the layout back to
  synthesis.

4 Not settled
=============

Why the check counts the dead netlist-only registers as live, why rows and
last_row come out as differing rather than unmatched, and the cause of the
18 chroma lane bits. None of the remedies has been run through the flow or
the check.
