Flat timing
===========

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

Routed run
----------

``make flat-timing`` ran on the top's first full route (pass 1, commit ``b60ca98``, routed
without the repair at global route) and the lane's run 3 (commit ``45382d9``), each with its
own SPEF, in four sessions. It failed, as the top's own sign-off run did::

    slow func at 930 ps: setup -563.50 ps, hold -49.53 ps, TNS -58387.00 ps
    fast func at 930 ps: setup -75.24 ps, hold -83.03 ps, TNS -329.70 ps

Both worst paths cross into the lanes, from ``u_config_bus.lane_cfg_wdata[30]`` to
``u_lane3/cfg_wdata_port_q[30]``, and are the unrepaired broadcast nets that the top's record
describes. The paths of review item R8, in ps, setup / hold:

============================  =============  =============
path                          slow, func     fast, func
============================  =============  =============
steering register to u_lane3  -392.9 / 613   -24.9 / 360
steering register to u_lane7  -386.7 / 605   -18.3 / 353
u_lane3 to credit logic       225.1 / 204    464.4 / 111
u_lane7 to credit logic       258.4 / 193    502.7 / 106
============================  =============  =============

The credit return meets its cycle with over 200 ps to spare at SS, and the beat bus into the
far lanes misses by about 390 ps. The clock section, new in this run, puts a large part of
that on skew:

================================  =============  =============
clk, func mode                    slow           fast
================================  =============  =============
insertion, top registers          637 to 900 ps  378 to 625 ps
insertion, lane registers         626 to 849 ps  425 to 594 ps
skew, steering to lane inputs     152.4 ps       112.4 ps
skew, lane outputs to the top     160.7 ps       123.3 ps
limit (5% of the period)          46.5 ps        46.5 ps
================================  =============  =============

By lane, the steering skew at SS is 29.5 to 52.0 ps for the lanes of columns 0 and 1 and 102
to 138 ps for columns 2 and 3, so the east half of the tree needs rebalancing against the
west as well as against the lanes' insertion. Shift mode met setup. In shift mode OpenSTA
passed no rising edge through a clock gate whose test enable is held at 1, so 1,368 top
registers and the 72 lane SRAMs were not timed there. The 1,471 top registers off clk in that
run's clock section also count the 103 on pclk, which are timed. The next section covers the
fix.

Clock gates in shift
--------------------

Shift mode holds ``scan_en`` at 1, and with it the test enable (SE) of all 105 clock gates:
the top's 25 ``ICGx1`` and the ten ``ICGx3`` in front of each lane's SRAMs. The kit's gate has
an unconditional CLK to GCLK arc with both edges, and two conditional arcs that carry only the
falling edge. OpenSTA turns the unconditional arc off when the condition of another one is 1
under the constants, and ``ENA+(!ENA*SE)`` is 1 once SE is. On a one-gate test netlist with SE
held at 1, ``report_edges`` gave::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 22.29:25.30
      v -> v 21.55:24.33
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 21.36:24.09

A rerun of the script in shift mode on the same data (slow corner) reproduced the count,
``flat timing: 1440 register clock pins on clk without an arrival``, with 1,432 unconstrained
endpoints from ``check_setup``. Every one of the 1,440 clock pins lies in the fanout of a gate's
GCLK: 1,368 top registers and 72 SRAMs.

In the flat timing session, each gate whose SE is at 1 after the SDC's case analysis now gets
``set_logic_dc`` on its own SE pin. The rest of the ``scan_en`` net keeps its 1, and the SDC
files are unchanged. The gate then times as in func mode, with the rising edge through the
unconditional arc, so insertion and skew include the gate (35.1 ps for
``u_config_bus.g_return[7].u_gate.u_icg`` at SS). The release is made as the SDC sets
``clk_period``, so that the port references are taken with the gates open. In shift the ports
now count from the same register as in func mode at both corners, and the ``rst_n`` removal
check at SS moved from -45.70 to -49.72 ps. The released SE pins carry no arrival, and ``check_setup`` lists them as
unconstrained endpoints. The script passes over exactly those 105 pins.

We also tried a ``-combinational`` generated clock on GCLK, with CLK as its source. On the
one-gate netlist it got 0 ps of source latency, because OpenSTA finds that latency through the
same gate arc, which has no rising edge. Insertion and skew would then have left out the tree
above the gate, so this was not used.

The script now fails when a register or SRAM clock pin lacks the edge it samples on (listed in
``untimed.rpt``), when ``check_setup`` reports anything but the released SE pins, and when a
register at the lane edge is off clk in either mode. The self-test adds a copy of the top
netlist with one gate's enable tied high, which must leave sinks untimed in shift and fail.
``make flat-timing-selftest`` passed with it. The tied gate's registers were found untimed
while the other gates were released::

    slow shift: 33 register clock pins untimed, such as u_config_bus.g_return[0].error_q$_DFF_P_/CLK (no rise edge)
    flat timing selftest_tied_gate: FAIL, negative slack and untimed sinks or endpoints
    self-test clock gate with its enable tied high: check failed (exit 1)
    flat timing self-test: PASS

``flat_timing.py --jobs 1`` (one session at a time, 4 threads) ran on the same data as the
routed run (top pass 1, lane run 3). Func mode came out unchanged. Before is the routed run
above and after is this one, in ps:

==================================  ===============  ===============  ===============  ===============
shift mode                          slow, before     slow, after      fast, before     fast, after
==================================  ===============  ===============  ===============  ===============
setup                               381.56           381.56           579.35           579.35
hold                                -49.50           -49.72           -83.03           -83.03
hold TNS                            -1,714.30        -2,622.73        -11,029.20       -13,514.16
untimed clock pins                  1,440            0                1,440            0
unconstrained endpoints             1,432            105 (SE pins)    1,432            105 (SE pins)
top registers on clk                1,331            2,699            1,331            2,699
insertion, top registers            637 to 900       637 to 900       378 to 625       378 to 625
skew, lane outputs to the top       160.7            160.7            117.0            123.3
==================================  ===============  ===============  ===============  ===============

The worst shift hold path on clk at SS is now behind a gate, from
``u_readout.local_rst_n_q`` to ``u_config_bus.g_return[7].rdata_q[24]`` at -49.53 ps, the same
path and slack as in func mode. Hold TNS grew because the registers and SRAMs behind the gates
are now checked. Func mode times the same registers, with -2,523.61 ps of hold TNS at SS and
-13,509.51 ps at FF. The run failed, as before, on negative slack and on the crossing skew in
func mode.

No flat timing run at 897 ps was made. ``--period`` (``FLAT_TIMING_PERIOD`` in make) sets
the func-mode clk period, and with it the port budgets and the 5% skew limit, which the script
takes from the clock as reported. A session without parasitics that read the SDC through the
script's period trace at 897 ps reported clk at 897 ps and an ingest input budget of 583.05 ps.
OpenSTA then warns that clk and pclk have no common period (Warning 1010). What that does to
the paths between the two clocks was not looked into.

Top 11 with the ECO lane
------------------------

``make flat-timing`` (lane ``build/lane/results/asap7/lane/eco``, top
``build/silverfish/results/asap7/silverfish/eco``, top 11 after its first ECO round), four
sessions of 4.4 to 4.8 minutes and 5.3 GB each::

    slow func at 930 ps: setup -56.48 ps, hold -15.10 ps, TNS -381.79 ps, crossing setup -56.48 ps
      (u_config_bus.lane_cfg_wdata[30]$_DFF_P_ -> u_lane7/cfg_wdata_port_q[30]$_DFF_P_),
      crossing hold -15.10 ps (u_lane6/u_config/cfg_rdata[4]$_SDFF_PN0_ ->
      u_config_bus.g_return[6].rdata_q[4]$_DFF_P_), clk skew 85.30 ps, steering skew 21.79 ps
      and return skew 59.57 ps of 46.50 ps, 0 untimed sinks
    fast func at 930 ps: setup 127.59 ps, hold -9.40 ps
    flat timing 6_final: FAIL, negative slack and crossing skew over 5% of the period

==================================  ===============  ===============
figure                              SS               FF
==================================  ===============  ===============
setup, func                         -56.48           +127.59
hold, func and shift                -15.10           -9.40
steer to u_lane3 / u_lane7, setup   -23.44 / -23.51  +300.13 / +300.65
u_lane3 / u_lane7 to credit, setup  +212.16 / +233.02  +433.92 / +448.79
steering skew                       21.79            25.05
return skew                         59.57            44.52
untimed sinks                       0                0
==================================  ===============  ===============

The sign-off run of the same databases passed slack on the lanes' views. The worst setup path
shows why they differ: ``place5046`` (BUFx5) drives four lane pins over a long net, and the slew
at ``u_lane7``'s input reaches 632 ps, where the lane's first hold buffer then takes 119 ps.
The lanes' views set no transition limit on their pins, so neither repair nor sign-off's
electrical check saw the slew. Why the views' setup arcs still passed at that slew was not
looked into. The constraints now set the cells' limit of 320 ps on the whole design. The hold misses run from
the lanes' configuration read data to the top's return registers, up to 15 ps worse than on
the views; the top's ECO rounds now give paths launched by a lane a hold target of 20 ps.
The return skew is that of the same registers, whose gated branches are clocked late against
the lanes' output registers.

Top 12
------

The same script on top 12 after its three ECO rounds (``build/flat_timing/6_final``)::

    slow func at 930 ps: setup -102.79 ps, hold -12.41 ps, TNS -3531.97 ps, crossing setup
      -102.79 ps (u_config_bus.lane_cfg_wdata[11]$_DFF_P_ -> u_lane3/cfg_wdata_port_q[11]$_DFF_P_),
      clk skew 127.50 ps, steering skew 32.07 ps and return skew 124.23 ps of 46.50 ps
    fast func at 930 ps: setup 121.54 ps, hold -12.39 ps, return skew 88.18 ps of 46.50 ps
    flat timing 6_final: FAIL, negative slack and crossing skew over 5% of the period

==================================  ===============  ===============
figure, SS                          top 11           top 12
==================================  ===============  ===============
setup, func                         -56.48           -102.79
hold                                -15.10           -12.41
steer to u_lane3 / u_lane7, setup   -23.44 / -23.51  -80.97 / -80.02
steering skew                       21.79            32.07
return skew                         59.57            124.23
==================================  ===============  ===============

Top 12 was built before the design-wide transition limit, so its nets into the lanes are as
slow as top 11's, and its ECO rounds met the views' setup with no margin for them. The return
skew doubled: the buffers that took the slow clock pins of the return branches
(``u_config_bus.g_return``) add a stage there, and the tree's tuning adds delay only ahead of
early gates and reports late ones. Top 13 carries the transition limit; the return branches
still need the late gates brought back (delay ahead of the other registers of the leaf, or the
split buffers sized so that the branch keeps its stage count).

Top 13
------

``make flat-timing FLAT_TIMING_TOP_RUN=build/silverfish7/results/asap7/silverfish/eco``::

    slow func at 930 ps: setup -45.32 ps, hold -12.55 ps, TNS -1875.62 ps, crossing setup -33.41 ps
      (u_ingest.beat_data[50]$_DFF_P_ -> u_lane7/vin_data_port_q[50]$_DFF_P_), clk skew 119.66 ps,
      steering skew 33.77 ps and return skew 114.43 ps of 46.50 ps
    fast func at 930 ps: setup 117.65 ps, hold -11.73 ps, return skew 71.08 ps of 46.50 ps

The transition limit halved the setup miss into the lanes (-102.8 to -45.3 ps at SS). The hold
misses and the return skew stay, both from the late return branches; the 20 ps hold target on
lane-launched paths did not reach them, since the views read those paths with more slack than
flat timing does.

Top 14
------

``make flat-timing`` on top 14 after its four ECO rounds (``build/flat_timing/6_final``), first at
``c487c6c`` and again at ``ea52983``. The first run's worst setup path, -72.94 ps at SS, ran from
``scan_in[22]`` into ``u_lane5/u_power/s3_word[10]``: the constraints' func-mode setup false path
to the lanes' scan inputs names the lanes' pins, which in the flat netlist are hierarchical and
no endpoint::

    Warning 1551: /work/main/constraints/silverfish.sdc line 117, 'u_lane0/scan_in[3]' is not a valid endpoint.

The script now sets that false path through the hierarchical pins, as the lanes' views apply
it. The second run::

    slow func at 930 ps: setup -33.84 ps, hold -12.03 ps, TNS -1592.42 ps, crossing setup -33.84 ps
      (u_ingest.beat_data[46]$_DFF_P_ -> u_lane3/vin_data_port_q[46]$_DFF_P_), crossing hold -12.03 ps
      (u_lane2/u_config/cfg_rdata[10]$_SDFF_PN0_ -> u_config_bus.g_return[2].rdata_q[10]$_DFF_P_),
      clk skew 110.13 ps, steering skew 44.60 ps and return skew 104.90 ps of 46.50 ps
    fast func at 930 ps: setup 124.87 ps, hold -7.08 ps, return skew 76.80 ps of 46.50 ps
    slow func return skew by lane (ps): u_lane0 36.8, u_lane1 27.1, u_lane2 43.9, u_lane3 91.7,
      u_lane4 90.9, u_lane5 28.6, u_lane6 44.3, u_lane7 92.9

==================================  ===============  ===============
figure, SS                          top 13           top 14
==================================  ===============  ===============
setup into the lanes (crossing)     -33.41           -33.84
hold across the lane edge           -12.55           -12.03
steering skew                       33.77            44.60
return skew                         114.43           104.90
==================================  ===============  ===============

The return skew is now that of three gates, ``u_config_bus.g_return[3]``, ``[4]`` and ``[7]``,
whose registers sit 772 to 780 ps against about 690 ps for the rest of the top. Their clock path
(``u_config_bus.g_return[4].rdata_q[2]``, SS)::

    clkbuf_2_0__f_clk_gated_4/Y (BUFx24)   696.6
    clk_slew7076/Y (BUFx24)                752.0
    clk_slew7084/Y (BUFx24)                779.1

The tree stage's clock-pin slew step gave the slow pins of the tree builder's leaf net a buffer,
sized it to BUFx24, and then split that buffer's own pins once more, so these registers run two
stages behind the gate's other leaves. The first ECO round's clock balance measures a gate's
registers as one group, whose mean was early, and gave ``g_return[4]`` a further stage. The fix
lies at the tree builder (leaf clusters small enough that no pin needs a buffer of its own), and
needs a new top.

At 897 ps
~~~~~~~~~

``make flat-timing FLAT_TIMING_PERIOD=897`` on both 897 ps databases
(``build/flat_timing/6_final_897ps``)::

    slow func at 897 ps: setup -32.35 ps, hold -11.52 ps, TNS -2236.35 ps, crossing setup -32.35 ps
      (u_ingest.beat_data[1]$_DFF_P_ -> u_lane3/vin_data_port_q[1]$_DFF_P_), crossing hold -11.52 ps
      (u_lane2/u_config/cfg_rdata[21]$_SDFF_PN0_ -> u_config_bus.g_return[2].rdata_q[21]$_DFF_P_),
      clk skew 109.92 ps, steering skew 44.59 ps and return skew 104.77 ps of 44.85 ps
    fast func at 897 ps: setup 118.61 ps, hold -6.02 ps, return skew 76.69 ps of 44.85 ps

The 897 ps rounds made the crossing setup 1.5 ps better than at 930 ps on the same clock tree.
Steering skew stays under 5% of the shorter period by 0.26 ps, and the return skew misses as at
930 ps, for the same cause. The self-test (``make flat-timing-selftest``) ran on ``ea52983``
and passed: each broken input failed the check.

Gate trees at the tree stage
----------------------------

Two changes to the top's tree stage were tried on top 14's placement (synthesis to the tree
stage again, ``make top-cts`` in a scratch checkout at ``54c48f7``) and judged there, on
placement-estimated parasitics with the stage's clock wire RC. Neither was carried to routing.
The figures are each return register's clock arrival in ps, from the top's SDC.

First, the tree builder was given ``-sink_clustering_size 8 -sink_clustering_max_diameter 20``.
Its log took the setting, and built the same trees::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 20.0 um.
    [INFO CTS-0025]     Width:  117.6000.
    [INFO CTS-0026]     Height: 3.6000.
    [INFO CTS-0100]  Leaf buffers 0

The 33 sinks of each return gate lie in a strip 118 um long and 4 um high. The builder split it
once along its length and once across, and left 17 registers over 59 um to each leaf; the stage
again gave 21 sets of slow pins a buffer of their own, as on top 14.

Second, a gate whose registers span more than 100 um (``g_return[0]``, ``[3]``, ``[4]`` and
``[7]``) drove a BUFx24 at the registers' centre, which drove a BUFx12f for each run of at most
30 um and 12 registers, and the gate got no tree from the builder
(``runs/flat_timing_gate_runs.patch``). The slow-pin buffers fell from 21 to 9, none of them on a
gate's tree.

==============================  ==============  ==============  ==============  ==============
spread of arrivals, ps          top 14, SS      run buffers, SS top 14, FF      run buffers, FF
==============================  ==============  ==============  ==============  ==============
``g_return[3]``                 78.6            17.4            51.5            14.7
``g_return[4]``                 84.8            22.0            58.2            18.1
``g_return[7]``                 79.6            13.8            52.5            11.5
all 256 return registers        89.7            47.9            68.0            38.3
==============================  ==============  ==============  ==============  ==============

Inside each gate the spread fell to a fifth. Between gates it did not: the three long gates'
registers came 32 ps after the other return registers at SS and 21 ps before them at FF,
because their centre buffer drives up to 80 um of wire. The stage's tuning then found the latest
leaf 85 ps after the lanes at SS, put three delay stages ahead of the lanes, and the tree grew
from 592 to 653 clock buffers. A star whose branches have equal wire, or an H-split of the strip
with matched buffers, is the next step, and then a new top through routing, ECO and flat timing.
The return skew of record stays top 14's.

Top 15
------

Top 15 is a new base on the same RTL (``45382d9``) and the same lane layout. It changes three
things: each return gate and its registers are fenced at its lane's ``cfg_rdata`` pins, the lanes'
timing views are written as flat timing reads them, and the lanes' side of the tree is balanced by
construction. The skew of a crossing is now taken lane by lane over the register pairs that
share a path, each capturing register against every launching register in its fan-in. The old
figure, the spread of every register of a lane's crossings, is still printed but not judged.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``flat_timing.py --terms`` reports chosen crossing paths twice per corner, once with the lane as
its Liberty view (as the top's flow and sign-off read it) and once flat, each with and without the
5% derates. It ran on top 15's tree-stage database (placement-estimated top parasitics, routed
lane) for the two paths of record: the steering path from ``u_ingest.beat_data[46]`` into
``u_lane3`` (setup) and the return path from ``u_lane2/cfg_rdata[10]`` into
``u_config_bus.g_return[2].rdata_q[10]`` (hold). Terms in ps, SS, derated, views of release 1.0:

==========================================  ==============  ==============
setup path, SS                              views           flat
==========================================  ==============  ==============
launch clock at ``beat_data[46]``           795.32          795.32
top data, clock pin to ``u_lane3`` pin      572.37          572.37
lane data, pin to port register             in the check    138.10
capture clock                               421.79 (pin)    662.65 (reg.)
setup check                                 -135.93 (view)  23.25 (reg.)
CRPR                                        +37.08          +37.08
uncertainty                                 -30.00          -30.00
slack                                       127.11          70.69
slack without derates                       188.83          151.66
==========================================  ==============  ==============

The view read this path 56.4 ps better than flat timing. Without derates the difference is
37.2 ps, so 19.2 ps are the derates, which the view's check left out and the top does not apply
to a check. The other 37.2 ps are input slew. The view's check was one value, measured at no
input slew, and the net reached the pin with 180 ps of slew, under which the lane's input hold
buffers (BUFx2) are slower. On the lane alone, the same pin's setup slack fell from 45.5 ps at
no input slew to 14.1 ps at 100 ps and -17.0 ps at 320 ps (``sta`` on the routed lane).

==========================================  ==============  ==============
hold path, SS                               views           flat
==========================================  ==============  ==============
lane clock pin                              422.92          422.92
lane, clock pin to ``cfg_rdata[10]``        360.33 (arc)    327.94
capture clock at ``rdata_q[10]``            742.19          742.19
hold check, uncertainty, CRPR               -25.44          -25.31
slack                                       66.59           33.98
slack without derates                       117.55          83.23
==========================================  ==============  ==============

Here the difference, 32.6 ps, is no derate (34.3 ps without them). The view has one arc per
output, the lane's late path, and the top times hold on that arc less its 5% early derate. The
lane's own early path to the pin is 32.4 ps faster. A Liberty view of this kind cannot hold
both, so this term stays a margin (below).

The views are now written by ``flow/lane/abstract.tcl`` as follows:

- every input's setup and hold check is measured again in the abstract session, with the
  derates, from an input delay of 0 at ``clk`` and without uncertainty, at input slews of 0, 25,
  50, 100, 200 and 320 ps, and written as a table on the pin's transition in place of the model's
  single value (580 checks at each corner)
- every output's hold margin, its model arc less 5% against the lane's early derated path, both
  at the constraints' output load of 10 fF, is measured, and the worst over the outputs that reach
  the top's registers (the scan outputs go to ports) goes beside the view: 43.9 ps at SS
  (``img_count[15]``), 22.6 ps at FF (``img_count[9]``), 14.8 ps at TT for the base lane. The
  top's ECO rounds hold every path that a lane launches to 3 ps plus the larger of the two
  margins (46.9 ps with the ECO lane), where they used a flat 20 ps before

With the new views, on the same database, the setup path reads 65.88 ps on the views against
70.69 ps flat at SS (4.8 ps pessimistic) and 384.71 against 386.04 ps at FF (1.3 ps). The hold
path reads as before, which the margin covers. The routed figures follow below.

Tree stage
~~~~~~~~~~

Placed and clocked, judged on placement-estimated parasitics with the tree's own wire values,
``flat_timing.py --top-stage 4_cts --top-estimate`` against the base lane:

==============================================  ===============  ===============
figure                                          top 14           top 15
==============================================  ===============  ===============
spread of the 264 return registers, SS / FF     89.7 / 68.0      22.7 / 20.6
spread inside one return gate, SS               79 to 85         under 1
stages from each return gate                    1 to 3, mixed    ICGx1 > BUFx24 > BUFx24, all
slew buffers on return gates at the tree stage  21               0 (4 on ``pclk``)
lane taps, SS                                   24 ps apart      1.8 ps apart
return skew by lane, SS / FF (pairs)            not measured     13.3 to 43.7 / 26.8 to 42.5
steering skew by lane, SS / FF (pairs)          not measured     39.0 to 42.2 / 42.2 to 45.0
hold buffers at the tree stage                  2,190            1,677
==============================================  ===============  ===============

Three runs led there. The first fence run (release 1.0 views, old tree) gave return skews of 19.3
to 39.3 ps at SS and 29.8 to 42.4 ps at FF, but steering skews of up to 49.5 ps at FF into the
east lanes. The tree report showed why::

    u_lane0: clk_column_buf_0 < clk_mid_west_buf < wire8010 < max_length8012 < clk_lanes_buf < ...
    u_lane3: clk_column_buf_3 < clk_mid_east_buf < wire8011 < clk_lanes_buf < ...

The stage's wire repair had buffered the west half of the 284 um lanes' net twice and the east
half once, and the east column taps came 24 ps before the west ones at SS. Nothing after the tree
tunes one column against another, so ``clock_tree.tcl`` now puts a buffer a quarter of the way out
on each half, and the taps came within 1.8 ps. Second, the stage tuning measured one delay stage
and took the count from it, but the first stage drives the old wire and is slower than the rest,
so three leaves ended 15 to 21 ps early at both corners. A further stage now stays while it lowers
the larger error of the two corners.

The worst pairs left at the tree stage are the steering group's ``u_ingest.intg[13]`` against
the lanes' ``sync_intg_port_q[13]`` (45.0 ps at FF into ``u_lane3``) and the readout's
``chain_data_q[25]`` against ``u_lane0``'s ``img_data[25]`` (43.7 ps at SS). All of these sit in
one leaf, ``clk_leaf_buf_0``, whose three-level tree from the tree builder spreads them, and the
top as a whole lands 12.2 ps after the lanes at SS and 2.6 ps before them at FF, a drift between
wire and cells that one delay cell type cannot tune out at both corners. The limit at 897 ps is
44.85 ps. The worst steering pair lay 0.15 ps over it at FF and the worst return pair 1.2 ps
under it at SS, so the tree went to routing without the margin for routing that the plan asked
for. The first ECO round's clock balance on the routed wires and flat timing on the routed top
decide it.

Routed, 930 ps
~~~~~~~~~~~~~~

Top 15 went through routing (``make top-finish``, 35 min on 8 threads, no overflow at global
route, no DRC violation after detailed route) and its four 930 ps ECO rounds on the ECO lane's
new views (``make top-eco``, 46 min). The first round's clock balance on the routed wires added
7 delay stages, two of them ahead of ``clk_leaf_buf_16``, which the routed wires had left
50.0 ps early at SS. ``make flat-timing`` on the result (commit ``a4b738f`` with the working tree
of this record)::

    slow func at 930 ps: setup -0.12 ps, hold 6.99 ps, TNS -0.12 ps, crossing setup 8.91 ps
      (u_readout.img_addr[3]$_SDFF_PN1_ -> u_lane4/img_addr_port_q[3]$_DFF_P_), crossing hold 6.99 ps
      (u_lane2/u_config/cfg_rdata[3]$_SDFF_PN0_ -> u_config_bus.g_return[2].rdata_q[3]$_DFF_P_),
      steering skew 14.76 ps (steer_to_u_lane5) and return skew 24.38 ps (u_lane3_to_top) of 46.50 ps
    fast func at 930 ps: setup 122.12 ps, hold -5.60 ps, crossing hold -5.60 ps
      (u_lane3/u_image_store/img_data[25]$_DFFE_PP_ -> u_readout.chain_data_q[217]$_DFF_P_),
      steering skew 23.45 ps (steer_to_u_lane1) and return skew 31.46 ps (u_lane0_to_top) of 46.50 ps
    flat timing 6_final: FAIL, negative slack

Shift mode gave the same hold figures and 0 untimed sinks. The worst setup path at SS, -0.12 ps,
is the ingest port path from ``ing_data[38]`` into ``u_ingest.ing_data_q[38]``, which crosses no
lane edge. Flat timing counts port budgets from the mean arrival over the lanes' registers too,
so a top port path reads a few tenths of a picosecond apart from its sign-off figure.

=================================  ==============  ==============  ==============
figure                             top 14          top 15, SS      top 15, FF
=================================  ==============  ==============  ==============
setup, crossing                    -33.84 (SS)     +8.91           +349.87
hold, crossing                     -12.03 (SS)     +6.99           -5.60
steering skew by lane (pairs)      not measured    8.3 to 14.8     12.7 to 23.4
return skew by lane (pairs)        91.7 (lane 7)   10.0 to 24.4    15.7 to 31.5
=================================  ==============  ==============  ==============

Both skews now lie far under 5% of either period. For top 14 the per-lane return figure is the
spread of all registers of the lane's crossings, the only one measured then.

Terms on the routed top, ps, derated, with the ECO lane's views of release 1.0 (old) and of this
build (new)::

    setup, beat_data[46] -> u_lane3   SS: old views 139.94, new views 88.62, flat 92.80
                                      FF: old views 450.23, new views 420.79, flat 421.44
    hold, u_lane2 -> g_return[2]      SS: views 44.48, flat 11.11      FF: views 30.43, flat 9.67
    hold, u_lane3 -> chain_data[217]  SS: views 52.58, flat 20.19      FF: views 13.99, flat -5.60

The setup path now agrees within 4.2 ps at SS and 0.7 ps at FF, where the old views read it
47.1 and 28.8 ps better than flat. The two hold paths read 32.4 to 33.4 ps better on the views at
SS and 19.6 to 20.8 ps at FF, inside the margins that the views carry (43.9 and 22.6 ps). The
hold miss is not in the margin, then, but in the rounds: the ECO rounds reported every path
that a lane launches at or above their target of 46.9 ps but two return registers, and the final
database reads 30.4 and 14.0 ps at FF on the same views. A session with both corners loaded, as
the rounds have, reads the same 30.43 and 13.99 ps, so the corners do not mix. The rounds list hold misses from
the 500 worst paths under the higher of their targets, and at FF 3,922 endpoints lay under
46.9 ps, nearly all of them top paths that meet their own 3 ps target. 444 endpoints launched by
a lane were under 46.9 ps, and ``chain_data_q[217]`` ranked 760th at 13.99 ps, so the rounds
never saw it (an ``openroad`` query on the final database). A search from the eight lane
instances alone returned all 444 in 6 s. ``flow/common/eco.tcl`` now adds that search wherever
the macro target is the higher one.

Sign-off of the routed top on the views (``signoff run signoff/silverfish.toml``) fails two
checks:

- hold at FF, -5.9 ps, 16 ingest input registers (``ing_data[9]`` into
  ``u_ingest.ing_data_q[9]``), which the rounds left at -1.9 ps on their own figures, because
  each delay cell cost more than the 13 ps of setup that those paths have at SS
- port-register skew at SS (76.6 ps) and TT (51.4 ps) against 46.5 ps: two registers,
  ``u_registers.access_addr_q[11]`` the worst, 77 ps ahead of the port registers' mean. They
  hang on ``clone_1_clk_leaf_buf_6``, a copy of a leaf buffer that repair made at the tree
  stage, ahead of the leaf's delay stages. The tuning and the clock balance find a register's
  leaf by the name of its buffer, so the copy's 10 registers fell into no group (the tree stage
  printed them as a group without a name, 12.6 ps early at SS) and were never tuned. Both
  scripts now take such a copy as a leaf of its own. On the tree stage run again with that
  change, the copy got one delay stage and ended 10.2 ps early at SS and 6.5 ps late at FF, and
  the top's 170 port registers spread over 25.5 ps at SS; this tree has not been routed

The hold buffers of top 15 at 930 ps are 1,677 from the tree stage, 104 from global route and
165 from the ECO rounds, 1,946 in all, against top 14's 2,569. Most of them, 1,120, sit between
registers of the readout chain itself, and 65 on the lanes' read data into the return registers
(instances named ``hold*`` and ``eco*_hold*``, each followed to the first register before and
after it, counted by hand with an ``openroad`` query on the databases).

Routed, 897 ps
~~~~~~~~~~~~~~

``make top-eco897`` (four rounds on the 897 ps lane, the tree as built at 930 ps, 36 min) and
``make flat-timing FLAT_TIMING_PERIOD=897`` on both 897 ps databases::

    slow func at 897 ps: setup -0.35 ps, hold 6.76 ps, TNS -0.54 ps, crossing setup 7.91 ps
      (u_ingest.intg[1]$_SDFF_PN0_ -> u_lane7/sync_intg_port_q[1]$_DFF_P_), crossing hold 6.76 ps
      (u_lane2/u_config/cfg_rdata[31]$_SDFF_PN0_ -> u_config_bus.g_return[2].rdata_q[31]$_DFF_P_)
    fast func at 897 ps: setup 120.00 ps, hold -5.46 ps, crossing hold -5.46 ps
      (u_lane3/u_image_store/img_data[25]$_DFFE_PP_ -> u_readout.chain_data_q[217]$_DFF_P_)
    slow func steering skew by lane over 656 register pairs (ps, limit 44.85): 8.4 to 14.8
    slow func return skew by lane over 1600 register pairs (ps, limit 44.85): 10.0 to 24.2
    fast func steering skew by lane over 656 register pairs (ps, limit 44.85): 12.7 to 23.5
    fast func return skew by lane over 1600 register pairs (ps, limit 44.85): 15.6 to 30.4
    flat timing 6_final_897ps: FAIL, negative slack

The worst setup path is again an ingest port path (``ing_data[9]``). Both skews keep over 14 ps of
margin under 5% of 897 ps at both corners on the frozen tree. The 897 ps rounds touched 62 of
13,612 base instances (0.46%, ``make eco-count-top``: 8 resized, 53 threshold swaps, one added),
and the largest move was 1.2 um. Scan shift through all 35 chains passed on the 930 ps databases
of top 15 (``make scan-shift``, 20 min); it was not run on the 897 ps ones.

``signoff run signoff/silverfish-eco.toml`` on the 897 ps databases fails slack on the same
ingest inputs, now both ways (setup -3.5 ps at SS on ``ing_data[9]``, hold -8.3 ps at FF on
``ing_data[53]``), and the port-register skew of the same two registers (76.6 ps against
44.85 ps), which the frozen tree keeps.

Trial: ECO rounds with the search from the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 930 ps rounds ran again on top 15's finished base with ``flow/common/eco.tcl`` at
``2289645``, in a flow variant of their own (``ecotest``, the same settings as ``make top-eco``,
62 min on 8 threads beside two sign-off runs). Round 1 now found 530 hold endpoints under target
(149 before), and the rounds put in 520, 255 and 142 delay cells and ended at +0.9 ps of setup at
SS and -0.6 ps of hold at FF on the views, with 22 endpoints under target. Flat timing, func
mode only::

    slow func at 930 ps: setup 0.26 ps, hold 25.11 ps, TNS 0.00 ps, crossing setup 10.83 ps
      (u_ingest.beat_data[50]$_DFF_P_ -> u_lane7/vin_data_port_q[50]$_DFF_P_), crossing hold 40.83 ps
      steering skew 14.72 ps (steer_to_u_lane5), return skew 25.9 ps (u_lane3, u_lane7)
    fast func at 930 ps: setup 122.67 ps, hold 2.34 ps, crossing hold 11.49 ps
      (u_config_bus.lane_cfg_req[5]$_SDFF_PN0_ -> u_lane5/cfg_req_port_q$_SDFF_PN0_),
      steering skew 23.41 ps (steer_to_u_lane5), return skew 31.1 ps (u_lane0)
    flat timing 6_final: PASS

That is the first flat timing pass at 930 ps. It is a trial only: shift mode, the 897 ps rounds on
this result, its sign-off and the tree change for the port registers were not run on it, and
the base it starts from still carries the untuned leaf copy.

``make flat-timing-selftest`` ran on top 15's 930 ps databases after the judge moved to register
pairs, and passed: each broken input failed the check, the skew limit among them
(``self-test skew limit 12.19 ps at a period of 243.8 ps: check failed``).

Top 16: the ingest window
~~~~~~~~~~~~~~~~~~~~~~~~~

Top 15's sign-off failed hold at FF on the ingest inputs (``ing_data[9]`` into
``u_ingest.ing_data_q[9]``, -5.9 ps) with +1.4 ps of setup beside it at SS. A flat session on
top 15's 930 ps databases (a probe of the clock arrivals, midway between early and late) put the
ingest registers within -2.6 ps at SS and +5.1 ps at FF of sign-off's mean register (654.4 and
426.1 ps), so the clock was not the cause. The terms of sign-off's two reports are::

    setup at SS: 930 - 604.5 (input budget) - 30 (uncertainty) - 18.4 (library setup)
                 - 90.5 (reference register late, ingest register early) = 186.5 ps for the data
    hold at FF:  8 (uncertainty) + 5.6 (library hold) + 65.1 (ingest register late,
                 reference register early) = 78.6 ps of data needed

The data path was six BUFx2 hold buffers in RVT and the LVT input buffer, 185.2 ps at SS and
72.8 ps at FF, a ratio of 2.54 where the window allowed 2.37. The derates on the two clock
paths (the reference register and the capture register share no part that CRPR could credit)
take about 90 ps at SS and 65 ps at FF out of the window. Liberty gives BUFx2 1.89 times slower
at SS than at FF in RVT and 1.63 in SLVT, so the top's ECO rounds now hold each input-port
endpoint in a port window (``flow/common/eco.tcl``, ``ECO_PORT_WINDOW``): the chain's one-load
buffers go to SLVT, SLVT buffers are added, and each step stays only if it raises the smaller of
setup - 8 ps and hold - 3 ps. An endpoint under the setup floor has buffers stepped to SLVT or
taken out the same way.

Trials on top 15's trial variant (``ecotest``), each one more round on its last database:

======================================  =====================  =====================
round and script                        views, setup SS /      sign-off sessions,
                                        hold FF after routing  setup SS / hold FF
======================================  =====================  =====================
930 ps, ``1bc054f`` (3 ps floor)        -1.7 / +2.4 ps         +0.89 ps / not run
897 ps, ``dfddd61`` (setup side)        stopped: signal 11 in  none
                                        getProperty
897 ps, ``c9b58f4`` (Vt fine steps)     +2.0 / +1.5 ps         -0.29 ps / +3.01 ps
897 ps, ``08ecfa5`` (smaller margin)    +1.7 / +0.8 ps         +1.10 ps / +0.51 ps
897 ps, ``08ecfa5`` with                +1.6 / +0.3 ps         -0.76 ps / -0.05 ps
``port_window_vt_steps.patch``
======================================  =====================  =====================

The 930 ps round put 40 windows in: the worst, ``ing_data_q[9]``, went from -4.9 to +5.2 ps of
hold with setup from 11.0 to 19.6 ps on the round's estimate. Its routed setup came out up to
6.8 ps under the estimate (``ing_data_q[24]``: 7.7 ps estimated, 0.89 ps in a session at SS
alone), which set the floor at 8 ps. The crash came from reading paths that the round's own
edits had freed, and the endpoints are now listed first. The views' figures come from the round's
three-corner session, whose input reference register is the one nearest the mean at all
corners, and the sessions' from one corner each, as sign-off runs them.

The last trial adds Vt steps in both directions after the buffers (``runs/port_window_vt_steps.patch``,
not in the flow) and came out worse in the sign-off sessions (``ing_data_q[9]`` -0.76 ps of
setup, ``ing_data_q[16]`` -0.05 ps of hold), so ``08ecfa5`` stands. At 897 ps the ingest window
is about as wide as the difference between the round's three-corner estimate and one-corner
sign-off (1 to 2 ps), and any script on it passes or misses by that much. A wider window needs
less derated clock latency at the ingest registers or an earlier ingest clock (about 0.4 ps of
window for each ps of earlier FF arrival, with the data chain at a ratio of 2), both changes to
the clock tree that were not made.

Top 16 in ``build/``, ahead of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 16 is top 15's placement with the tree stage of ``1f3bc81`` (a repair copy of a leaf buffer
tuned as a leaf of its own), routed, and its ECO rounds with port windows. It was built stage by
stage in ``build/`` with the make targets beside the clean-checkout run, at the release run's
thread counts, but not at one commit: round 2 of the 930 ps rounds ran ``eco.tcl`` of
``c9b58f4`` and rounds 3 and 4 that of ``08ecfa5``, the release candidate, and the 897 ps rounds
ran ``08ecfa5``. On the routed base before any round, sign-off's port-register skew read 49.4 ps
at SS (limit 46.5 ps; top 15: 76.6 ps), six ``u_registers.access_addr_q`` registers on the leaf
copy at 610 ps against a mean of 659 ps. The first round's clock balance put two stages ahead of
the copy (from -36.5 ps at SS and -16.9 ps at FF against the lanes).

=========================================  =================  =================
figure                                     930 ps             897 ps
=========================================  =================  =================
sign-off slack (``--only slack,clocks``)   PASS, +2.7 / +2.2  **FAIL**, +1.3 /
                                                              **-1.5** (FF)
sign-off port-register skew                PASS               PASS
flat timing, setup SS / hold FF            +2.97 / +3.62      +3.93 / +1.02
flat timing, crossing setup / hold         +7.53 / +14.08     +6.41 / +20.34
steering skew by lane, worst               23.4 ps            23.4 ps
return skew by lane, worst                 35.0 ps            35.1 ps
flat timing verdict, func and shift        PASS               PASS
instances touched at 897 ps                                   205 (1.41%)
=========================================  =================  =================

The 897 ps miss is one ingest input, ``ing_data[7]`` into ``u_ingest.ing_data_q[7]``, with
about 13 ps of setup at SS beside it. Its rounds went back and forth: round 1's setup side took
a buffer out (setup 2.3 to 20.0 ps, hold 6.3 to -2.5 ps) and its hold side stepped two chain
buffers slower (hold 1.4, setup 5.4 ps); round 2's setup side swapped one back to SLVT (setup 15.1,
hold -0.8 ps), which raised min(setup - 8, hold - 3) by 0.2 ps, and the hold side, which swaps
the whole chain to SLVT before it adds, then found nothing better. A fifth round on this
database with a variant (``runs/port_window_vt_steps.patch`` is another; this one tries Vt
steps on the chain as it stands first, and scores setup against 5 ps, keeping 8 ps only for
added buffers) is recorded below where it was measured.

That fifth round (``eco.tcl`` of ``08ecfa5`` with Vt steps on the chain as it stands tried
first, setup scored against 5 ps and added buffers held to 8 ps) put nine Vt steps in and no
buffers: ``ing_data_q[7]`` went from -1.5 to +1.3 ps of hold on the round's views, with setup
from 16.3 to 5.6 ps. Sessions at one corner, as sign-off runs them, on its routed result read
+1.28 ps of setup at SS (``u_registers.access_addr_q[10]``, not an ingest input) and +1.65 ps of
hold at FF (``ing_data_q[7]``). It is a fifth round on a preview, not a run of the flow's four.
The flow carried that script in ``57f5523`` (where one delay cell at an input-port endpoint kept
8 ps of setup too) and went back to ``08ecfa5``'s windows in ``dca8441``, once the clean-checkout
run of ``08ecfa5`` had passed sign-off slack at both periods (``release.rst``); the change stands
in ``runs/port_window_steps_first.patch``.
