ECO routing on a small block
==============================

The ECO stage's first run, on the second full pass, repaired timing on the routed database
and then re-routed the whole block: 942,940 guides and 1,147,823 violations in the first
detailed-route iteration, stopped after an hour. To find the cause cheaply we took the stage to
a small ASAP7 block (16 chained copies of the flow's gcd example, 5,163 cells and 6,568
routed nets, routed at four threads in 9 min 24 s) and forced an ECO with a 65 ps hold margin.
That added 279 instances, changed 78 and freed 636 nets.

=======================================  ==========  ===========  =============  ===========================
Variant                                  Nets with   Iteration 0  Detailed       Result
                                         guides      violations   route time
=======================================  ==========  ===========  =============  ===========================
as the stage was                         6,847       73,670       stopped        DRT-0206 on 335 nets
same, guides of wired nets cleared       1,523       73,621       stopped        DRT-0206
parasitics from a separate extraction    6,847       1,062        6 min 18 s     0 violations, 5,285 of
                                                                                 5,324 kept wires unchanged
same, guides of wired nets cleared       1,523       1,078        stopped        13 violations after 25 min
no incremental global route              1,523       928          stopped        14 violations after 10 min
every wire destroyed, guides kept        6,847       1,313        7 min 57 s     0 violations, all re-routed
=======================================  ==========  ===========  =============  ===========================

The stage extracted parasitics in its own session before repairing. Extraction rewrites the
wires in memory and drops the router's patches: one extraction changed the wire length of 4,296
of the small block's nets, and ``check_drc`` then found more than 38,000 violations against 47 on
the routed database. The final stage already writes its database before extracting for this
reason. The guides were not the cause. The routed database keeps a guide for every net, and
nets without guides later left violations that never cleared.

The stage now reads ``routed.spef``, written by a separate extract stage, and routes only the
nets without wires. Repair also drops the wires of about 1,000 nets that it tried and left
unchanged, so the router takes more nets than the stage frees, and the stage prints both
counts. On a stand-in copy of our flow the corrected stage routed 594 nets in 4 min 55 s to 0
violations, with 6,225 of the 6,568 earlier wires unchanged.

Not settled here:

- ``repair_timing -setup`` stopped with RSZ-0074 (a net whose global route reaches one pin of
  two) in three of the small block's sessions, and a fresh global route beforehand did not
  prevent it. On the full block the same error stopped repair_design. The stage now clears the
  guides and renews its parasitics before each repair step (see the third pass's record), and
  a step that still stops is logged and the next one goes on.
- The router's first iterations still cover the whole die. On the third full pass the ECO's
  first detailed-route iteration took about 15 minutes, with 30,058 violations, and the second
  stopped with DRT-1231 (see that pass's record).
- DRT-1231 (a pin without access) did not occur on the small block, and on the full block the
  stage has no answer to it yet.
