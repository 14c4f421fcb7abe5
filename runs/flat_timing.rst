Flat timing, dry runs
=====================

``scripts/flat_timing/flat_timing.py`` reads the top's netlist and the lane's routed netlist
(``read_spef -path`` for each lane instance, after the top's SPEF) in one ``sta`` session per
corner and mode at 930 ps with the top's SDC, and reports the worst paths overall and across
the lane boundary, among them the four paths of review item R8. It fails on negative slack
and when it cannot run. Its self-test (a missing and an empty lane SPEF, a period of 465 ps,
a cut report) passed.

The top is not routed, so only dry runs exist, which the script marks and never counts as a
pass: the top at placement with its clock modeled and no parasitics, and the top after its
clock tree with placement-estimate parasitics. Estimates in ps, setup / hold:

============================  =============  =============  ==============  ==============
path                          placed, slow   placed, fast   tree, slow      tree, fast
============================  =============  =============  ==============  ==============
steering register to u_lane3  471 / 166      672 / 82       -93 / 549       235 / 330
steering register to u_lane7  471 / 166      672 / 82       -97 / 550       232 / 331
u_lane3 to credit logic       562 / 108      736 / 36       187 / 304       445 / 186
u_lane7 to credit logic       594 / 57       754 / 7        216 / 292       471 / 180
============================  =============  =============  ==============  ==============

After the tree, the miss into ``u_lane7`` is mostly skew: the top's register is clocked at
751 ps and the lane's port register at 655 ps at SS. The run after the tree also found three
top clock buffers that drive nothing (``clk_strip_buf_east``, ``clkbuf_0_clk_top_column_2``,
``clkbuf_1_0__f_clk_top_column_3``). In shift mode, OpenSTA passes no edge through a clock
gate whose test enable is held at 1, so 1,432 top endpoints are unconstrained there. The real
run (``make flat-timing``) waits for the routed top.
