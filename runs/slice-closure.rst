Slice closure: barred cells and setup margin
============================================

Slice flow runs 10 to 12 started from the layout that was signed off as run 8
and changed only the slice's routed-database ECO. Each figure below comes from
``signoff run signoff/pdcp_slice.toml --only slack,electrical`` on that run's
layout, with each corner in a session of its own.

Barred cells
------------

The ECO loads the routed database, which clears the dont-use list that the
flow's own stages set, so its repairs could reach every cell of the library.
Run 8's hold repair placed 48 ``HB1xp67`` delay cells there, which the
platform's list bars. The floorplan and scan check now reads ``DONT_USE_CELLS``
from the level's settings and fails on any placed instance of a barred master
(apart from the scan flops and clock gates, which the scan swap and the clock
gate wrappers place on purpose, and cells without a signal pin). On run 8's
routed DEF it failed:

.. code-block:: text

   barred cells
     ok   DONT_USE_CELLS set: *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
     FAIL no cell of the dont-use list: 48 HB1xp67_ASAP7_75t_R
   check_floorplan: 1 passed, 1 failed

The placed and tree databases of that run held none, so only the ECO placed
them. Run 10 sets the list right after the ECO loads the database, for both
levels. It placed no barred cell, and its setup and hold came out as run 8's
(+0.65 ps, +10.2 ps): none of the 48 cells lay on a path that limits either.

Setup margin
------------

Run 10's worst setup paths were all port inputs, each with two or three hold
buffers, under 25 ps of setup slack at the slow corner and 30 to 45 ps of hold
slack at the fast corner:

==============================  ==========  =========
endpoint (from the port)        setup SS    hold FF
==============================  ==========  =========
``b_ack_hit`` (b_ack_slice[1])  +0.65       +36.4
``tick_now_q[8]``               +6.50       +42.8
``tick_now_q[6]``               +7.03       +42.0
``ing_entry_q[7]``              +12.59      +44.3
``ing_desc_q[18]``              +13.48      +37.4
``a_ack_hit`` (a_ack_slice)     +22.76      +30.0
==============================  ==========  =========

The flow's hold repair pads these inputs against both corners at once, and the
padding costs setup at the slow corner that the fast corner's hold does not
need. The ECO already took one hold buffer off a path that missed setup where
the hold slack exceeded 40 ps. Run 11 widens that take-back to paths under
25 ps of setup (``ECO_TAKEBACK_SLACK``) with more than 30 ps of hold slack
(``ECO_TAKEBACK_HOLD``), and times each endpoint afresh, because a buffer
taken off one path can lie on the next. Twenty buffers came off. Run 12 also
takes one buffer off each scan input's path (``ECO_TAKEBACK_FROM``), whose
padding inside the slice counted in the top's setup on the long wires from
the scan ports. Three of the four scan inputs lost one.

=====  ================================================  ==========  =========  ==============
run    change                                            setup SS    hold FF    barred cells
=====  ================================================  ==========  =========  ==============
8      signed-off layout                                 +0.65       +10.2      48
10     dont-use list loaded in the ECO                   +0.65       +10.2      0
11     take-back under 25 ps of setup, above 30 ps hold  +25.16      +10.2      0
12     run 11 and the scan inputs' padding               +25.04      +10.2      0
=====  ================================================  ==========  =========  ==============

The worst setup path of run 12 is again ``b_ack_slice[1]`` to ``b_ack_hit``,
now with one hold buffer less, and the worst hold path is unchanged, inside
the slice (``a_out_data`` scan hops). Neither the pin positions nor the port
flops' placement were changed, and the slice budget was left as it is. No
useful skew was added at the slice's port flops.

Not done here
-------------

The DRC draws and the full sign-off of the slice are recorded in
``signoff-levels``.
