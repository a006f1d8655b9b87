Flow gate on the flow's own wires
=================================

The flow gate (``scripts/flow_gate.py``) timed every stage on wires
estimated from the placement and priced by the platform's figures, routed
stages too. On the routed top it read setup -312 ps and hold -101 ps where
the extracted layout met both, and after the clock tree it read the top
about 100 ps worse than the routed result, so both levels stood in
``signoff/pending`` under the gate's own rows.

On a routed stage the gate now times the SPEF that belongs to the layout it
judges: ``6_final.spef`` for the final stage, and for the top's ECO result
the last SPEF that the ECO's log names (its open extraction). Its
``parasitics`` item fails on a SPEF that is missing, older than the layout,
or leaves a driven net without parasitics. Before routing it prices wires as
each level's flow does (the top's ``flow/top/wire_rc.tcl``, the platform's
figures at the slice), at both corners, and reads the constraints after the
wires, as the sign-off does, since the port budgets choose their reference
register when the constraints are read. A third session times the layout as
the flow did, and its setup and hold must agree with the flow's own report
for the stage within 1 ps. New cases in ``tests/cases/flow_gate`` fail on a
routed stage without its SPEF, on a SPEF that leaves nets out, and on a
flow report that the gate's figure drifts from.

The gap after the clock tree came from the wire pricing: the platform prices
signal wires at 0.032 ohm/um against the top's 0.016, which doubled the
delay of the hub reset pipeline's long wires (164 ps on that path). The fast
corner added 4.5 ps and the order of wires and constraints 2 ps; clock
propagation, the derates, the libraries and the slices' timing views were
not the cause.

====================================================  ===========  ==========
reading (top run 46)                                  setup (ps)   hold (ps)
====================================================  ===========  ==========
old gate after the clock tree (platform wire prices)   -100.42      +14.87
new gate after the clock tree                          +70.07       -5.13
the flow's own report after the clock tree             -119.74      +10.04
old gate on the routed top                             -100.42      +20.46
new gate on the ECO's result, on the ECO's SPEF        -0.61        +12.28
====================================================  ===========  ==========

The remaining difference after the clock tree is the flow's own estimate,
which the gate's third session reproduces. A fresh timing of the saved
tree database reads hold 15 ps lower than the tree stage's log, so the
agreement check would fail there; CI does not judge that stage.

On the released layouts the gate passes at both levels with no pending row:
the slice (slice run 12, final stage) at setup +7.5 ps and hold +10.4 ps,
and the top's ECO result (top run 57) at setup +26.6 ps and hold +12.9 ps,
each within 1 ps of the flow's own report. Both gate rows left
``signoff/pending``.
