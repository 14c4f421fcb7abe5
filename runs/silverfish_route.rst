Top clock tree and routing
==========================

``make top-cts`` and ``make top-finish`` take the placed top through the clock tree, global
and detailed routing on M2 to M7, and GDS. The runs here read the lane's views written from
the routed lane of ``runs/lane_route.rst``, run 1, so the top was synthesized and placed again
first (placement: worst setup slack -30.7 ps at SS, TNS -30.7 ps, from
``3_place_timing.rpt``). That placement is not in the run table of placements, and its
picture was not kept.

Clock tree, run 1
-----------------

``flow/silverfish/clock_tree.tcl`` builds the trunk from the west pin along the central
channel's axis to the centre of the lane columns, a balanced tree to one tap per lane column
and one per strip, and a branch buffer at each tap for the top's registers nearby. After the
tree, ``flow/silverfish/post_cts.tcl`` adds delay buffers to each branch until the mean of its
registers meets one target, the latest lane tap plus the lane's own insertion delay from its
Liberty view::

    Clock tree: latest lane tap 489.0 ps, register target 763.5 ps.
    Clock tree: 9 delay buffers added to the branches.
    Clock tree: clk_top_buf_column_0 registers at 760.2 ps, -3.3 from the target.
    Clock tree: clk_top_buf_column_1 registers at 765.4 ps, 1.8 from the target.
    Clock tree: clk_top_buf_column_2 registers at 764.8 ps, 1.3 from the target.
    Clock tree: clk_top_buf_strip_west registers at 752.6 ps, -10.9 from the target.
    Clock tree: clk_top_buf_column_3 registers at 758.0 ps, -5.5 from the target.

The branch means meet the target at the slow corner, but repair after the tree then found
2,379 hold misses and left the worst at -103.5 ps after 2,680 hold buffers::

    [INFO RSZ-0046] Found 2379 endpoints with hold violations.
    final |       0 |    2680 |            0 |    +0.1% | -103.446 | -8072.657 | u_ingest.ing_data_q[14]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path at the fast corner runs from the input port ``ing_data[14]`` to its ingest
register. The port's budget counts from the clock arrival at the reference register that
``at_mean_arrival`` chose when the constraints were read, ``u_readout.u_fifo.rd_data[63]``,
which is clocked through the FIFO's data gate at 443.9 ps. The ingest register is clocked at
570.7 ps. Two causes stand out:

- The registers behind clock gates (the readout FIFO's 16 slots and its data register, over
  1,000 flops) get their own trees, which the branch tuning does not balance, and they pull
  the mean arrival and the reference register early.
- The constraints are read once, before the branch delays are added, so the reference
  register is chosen on the arrivals of the bare tree.

Global routing
--------------

Global routing of this tree ran its 30 extra iterations against overflow for about an hour
(on 6 threads beside the lane's routing) and did not end clean. The congestion reports counted
433, 109, 176, 63 and 27 overflowing edges after 5, 10, 15, 20 and 25 iterations, each with an
overflow of 1, horizontal, in the central channel between x = 200 and 400 um and a few over the
north lanes::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 overflow:1
        bbox = (372.2100, 162.4500) - (372.7800, 163.0200) on Layer -

The router then dropped the non-default rule of ``clk_top_column_1`` and started another 30
iterations, and the run was stopped. The top has no routed database or GDS yet.

Clock tree, run 2
-----------------

``post_cts.tcl`` was changed to tune the tree before reading the constraints, so that the
reference register is chosen on the final arrivals, and to give the registers behind each
clock gate delay buffers of their own when they are early. At the slow corner the gated
registers turned out to be late, not early::

    Clock tree: 12 delay buffers added to the branches.
    Clock tree: clk_top_buf_column_3 registers at 745.4 ps, -18.2 from the target.
    Clock tree: 0 delay buffers added before the clock gates.
    Clock tree: registers behind u_readout.u_fifo.u_data_gate.u_icg at 826.6 ps, 63.1 from the target.
    Clock tree: registers behind u_readout.u_fifo.g_slot\[2\].u_gate.u_icg at 858.8 ps, 95.3 from the target.

while at the fast corner the same data register was clocked 127 ps before the ingest
registers. Repair still left -85.7 ps of hold after 2,587 buffers::

    final |       0 |    2587 |            0 |    +0.1% | -85.669 | -6267.518 | u_ingest.ing_data_q[14]$_DFF_P_/D

The branches differ in what their delay is made of. The west strip's branch ran from the
centre back to the west edge, about 330 um of wire with few cells, and wire delay is the same
at both corners here, while the gated subtrees are mostly cells (an RVT clock gate and LVT
buffers), whose delay nearly doubles from FF to SS. A tree balanced at one corner was then
127 ps apart at the other.

Clock tree, runs 3 to 5
-----------------------

Three changes followed, each judged after the tree stage:

- Run 3: ``clock_tree.tcl`` feeds the west strip from the trunk's first stage beside the pin,
  and delay buffers bring it to the target. Worst hold after repair went from -85.7 to
  -42.0 ps, still with 2,581 hold buffers, most of them (over 2,000) in front of the readout
  FIFO's gated slots, which were 60 to 95 ps late at SS.
- Run 4: ``post_cts.tcl`` moves each late clock gate up to its branch's tap, ahead of the
  branch buffer and its tree (22 gates). The moved gates then fell out of the tuning, which
  walks up to a branch buffer, and setup missed by 58 ps.
- Run 5: the walk also stops at a tap for a moved gate, and the gates get delay buffers to
  the target. All 25 gated subtrees came within -14.0 to +8.0 ps of the target at SS::

    Clock tree: 32 delay buffers added to the branches.
    Clock tree: 22 late clock gates moved up to their branch taps.
    Clock tree: 109 delay buffers added before the clock gates.
    [INFO RSZ-0046] Found 1699 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1734 hold buffers.
    final |       0 |    1734 |            0 |    +0.1% | -34.806 | -616.186 | u_lane4/scan_in[0]

  Setup met after repair (+6.1 ps). The tree is still balanced at SS only, and 1,734 hold
  buffers remain.

Global routing of run 5
~~~~~~~~~~~~~~~~~~~~~~~

With 1,734 hold buffers in place of 2,680, global routing converged: after 30 extra
iterations (194, 80, 42, 44 and 24 overflowing edges after 5 to 25), the router dropped the
non-default rule of ``clknet_0_clk_gated_11`` and ended its second round clean, in 55 minutes::

    [INFO GRT-0096] Final congestion report:
    Total         11214215        680695            6.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 436499 um

Timing on the global routes is far worse than after the tree. The repair that follows global
routing started from 335 failing setup endpoints::

    [INFO RSZ-0094] Found 335 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -435.134 |   -34153.0 |   -36527.9 |    335 | u_registers.ack_rdata\[8\]$_DFFE_PP_/D

and after 880 moves still showed -467.8 ps, then on the beat bus into ``u_lane7``
(``u_lane7/vin_data[51]``), the path that review item R8 names. The routes in the central
channel detour around its congestion, so the estimate after placement does not hold there.
The repair, detailed routing, fill and GDS had not finished when this record was written, so
the top has no routed database, GDS or sign-off run yet. The next round has to free the
channel first: fewer hold buffers (a tree balanced at both corners), and pipeline registers of
the beat and configuration buses spread along the channel rather than packed at its west end.

Clock tree run 6 and the first full route (pass 1)
--------------------------------------------------

Two changes went into the sixth tree (commit ``b60ca98``):

- The global router had dropped the clock nets' non-default rules one at a time, and began its
  30 overflow passes again after each, so the tree is now built with ``-apply_ndr none``.
- The east strip tap had no top registers nearest to it and drove nothing, so it is no longer
  built (``Clock tree: tap strip_east has no registers and is removed.``).

The branches and gated subtrees came within -20.9 to +8.0 ps of the target at SS, as before,
and hold repair after the tree left -38.3 ps with 1,827 buffers. Global routing then converged
in one round of 30 passes, in 20 minutes against 55, with no overflow (366, 120, 9 and 2
overflowing edges after 5 to 20 passes)::

    [INFO GRT-0096] Final congestion report:
    Total         11214215        685208            6.11%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:20:26

This pass left out the repair at global route (``TOP_ROUTE_REPAIR=0``) to reach a GDS early.
Detailed routing took 42 minutes on 8 threads and ended clean (9,336 violations after the first
pass, then 1,227, 966, 38, 1, 1 and 0). The flow's final report shows what the missing repair
left behind::

    wns max -344.77
    tns max -25001.20
    max slew violation count 3444
    max cap violation count 20
    setup violation count 370
    hold violation count 480

A timing run on the same global routes, outside the flow, found the two causes:

- ``scan_en`` was never buffered (2,832 sinks, a slew of several microseconds), because the
  flow read the functional mode's case analysis and repair skips a constant net.
- Configuration write data reached the lanes over single BUFx3 drivers chosen on placement
  estimates: ``u_lane3/cfg_wdata[30]`` arrived with 2.1 ns of slew, -518 ps at SS.

Pass 2 (commits ``b5fe5a9`` and ``463669f``) takes both on: the flow reads the constraints in a flow
mode with ``scan_en`` and ``test_mode`` free, as the lane does, and the repair at global route
is back, with setup worked on the worst 5% of failing endpoints. A first start of pass 2 showed
-80 ns of hold on ``u_apb_bridge.u_ack_sync.stage1_q/SE`` after the tree, because the flow-mode
multicycle from ``scan_en`` also reached pclk sinks; it now applies to clk sinks only.

Pass 2, stopped at global route
-------------------------------

Pass 2 was built from synthesis at commit ``463669f`` in a build folder of its own, against the
lane's run-2 views (the lane's LEF is the same in run 3). With ``scan_en`` free, placement
buffered it, and setup at placement was -10.8 ps with ideal clocks. After the tree, hold repair
left -37.0 ps with 1,553 buffers. Global routing took 31 minutes without overflow. The repair
on its routes then ran as follows::

    [INFO RSZ-0034] Found 340 slew violations.
    [INFO RSZ-0038] Inserted 592 buffers in 308 nets.
    [INFO RSZ-0094] Found 757 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 37 out of 757 (5.00%) violating endpoints...
        final |  22 | 287 | 40 | 2 | 4 | +0.0% | -491.029 | -42645.0 | -71687.1 | 757 | u_registers.ack_error$_DFFE_PP_/D
    [INFO RSZ-0046] Found 1545 endpoints with hold violations.
          530 |   7 |  88 |  0 | +0.1% | -590.079 | -110056.719 | u_config_bus.g_return[3].rdata_q[13]$

Hold repair started at -672 ps and stood at -590 ps after 530 iterations, when the run was
stopped to free its core. Both worst endpoints are registers of the configuration return and
answer path, behind clock gates of the kind that the tree stage moves up to their branch taps
(22 of them). These paths have not been traced yet. The likely cause is that a moved gate's
net runs from the tap to registers far away, balanced on estimated wires, and came out far
slower on its routes, so the next tree should keep each gate beside its registers and put the
balancing delay ahead of the gate. Nothing of pass 2 went beyond global routing.

Sign-off of pass 1
------------------

``signoff run signoff/silverfish.toml -j 4``, the whole run in ``func`` and ``shift`` on pass 1
(the lane's views and GDS from its run 3), took 2 hours 35 minutes, most of it in DRC::

    PASS  lock, size, design, placement, equiv, grid, parasitics, corners, exceptions,
          constrained, sdc, macros, bench, coverage, power, routing, rtl, gatesim, lvs,
          mutants, drc, goals
    FAIL  structure    unread inputs penable, pprot[0], pprot[1], pprot[2] not listed
    FAIL  crossings    u_readout.local_rst_n_q (clk) to u_apb_bridge.u_core_up_sync.stage1_q (pclk) unlisted
    FAIL  electrical   slew/func/SS: 3443 pins over; worst u_readout.u_fifo.rd_data[6]/SE 305.1 ns
                       capacitance/func/SS: 20 pins over; worst place3783/Y 104.2 fF (at most 92.16)
    FAIL  slack        setup/func/SS: -0.33051 ns, u_config_bus.lane_cfg_wdata[30] to u_lane3/cfg_wdata[30], 344 endpoints
                       output_setup/func/SS: -0.084201 ns, u_credit.ing_credit to ing_credit
                       hold/func/FF: -0.079743 ns, u_config_bus.lane_cfg_wdata[23] to u_lane4/cfg_wdata[23], 505 endpoints
                       removal/shift/SS: -0.032873 ns, rst_n to u_core_reset.u_stage1/RESETN
    FAIL  clocks       port_skew/func/SS/clk: 0.07463 ns (at most 0.0465), 74 of 166 port registers over
                       slew/func/TT: 152.71 ps (at most 60), u_apb_bridge.req_wdata[13]/CLK, 47 pins
    FAIL  ir           drop/VSS: 13.315 % (at most 1.7), 93.2 mV at clkbuf_1_0__f_clk_top_column_0_regs
    FAIL  levels       no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for silverfish
    SIGNOFF FAIL silverfish (not signed off): 22 passed

Structure and crossings failed on the configuration: the bridge reads neither ``penable`` nor
``pprot`` by design, and synthesis now merges the core's reset status register with the
readout's local reset register. Both entries are mended in ``signoff/silverfish.toml``, and a
rerun of those two checks passed (``--only structure,crossings``). The other misses stand in
``signoff/pending``. The top's mutants caught 96.7%, coverage was 99.8% of lines and 99.4% of
branches, DRC and LVS passed on the top with the lanes' GDS, and the top alone drew 7.5 mW on
the power run. The VSS drop peaks at the clock buffers of the central channel over column 0,
while VDD stays within its share, and has not been traced yet.

Top 9 and 10
~~~~~~~~~~~~

Two further routes (passes 3 and 4) with the third clock tree (leaves by place, delay tuned at SS and FF) reached
GDS before the session ended. Pass 4's partial sign-off (no DRC, LVS or bench) read -8.5 ps of
setup at SS (``scan_in[0]`` into ``u_lane0``), hold -10 to -20 ps at FF, removal in shift
-72 ps (``rst_n`` to ``u_core_reset.u_stage1/RESETN``), 60 slew pins at SS (worst 420 ps on an
APB write-data net), ``scan_out[32]`` and ``scan_out[34]`` without a port buffer, and clock-pin
slew 75.4 ps at TT on six return registers of ``u_config_bus.g_return[3]``. Port skew passed.
``equiv``, ``structure``, ``crossings``, ``power`` and ``ir`` could not read the netlist,
because a clock delay cell and its net shared a name (``clk_delay6551``), which
``post_cts.tcl`` now avoids.

Top 11
~~~~~~

``make top-finish TOP_CORES=8`` at ``f13283f``, on the base lane's views, from synthesis to GDS in
52 minutes (global routing 14, detailed routing 22). Against pass 4 it adds a buffer on every
``scan_out`` port after stitching, sizes up clock drivers whose pins exceed 80 ps at SS, times
the resets for hold in the flow mode as in shift, and keeps a 30% slew margin in repair.

====================================  ============  ===========================
figure                                flow, 6_final  sign-off after ECO round 1
====================================  ============  ===========================
setup, SS                             -36.1 ps      pass
hold                                  (not read)    pass
removal in shift (``rst_n``)          +22.9 ps      pass
slew pins over the limit, SS          (not read)    6, worst 447 ps
clock-pin slew at TT                                6 pins, 77.3 ps
hold buffers (tree stage, route)      2,397, 134
====================================  ============  ===========================

``make top-eco`` runs ``flow/common/eco.tcl`` on the finished top with the ECO lane's views, as
the lane's own rounds do (``eco_rounds.txt``)::

    before 1   slow  setup   -45.7 ps  TNS  -1307.0 ps  hold   -20.5 ps
    before 1   fast  setup   105.9 ps  TNS      0.0 ps  hold   -13.3 ps
    round 1: 174 cells new, resized or moved, 2 delay cells at hold endpoints
    after 1    slow  setup    -6.1 ps  TNS    -42.5 ps  hold     7.1 ps
    after 1    fast  setup   108.7 ps  TNS      0.0 ps  hold     3.0 ps

The second round stopped in ``repair_timing`` with signal 11 in ``Resizer::stitchTrees`` (buffer
removal), which the rounds now skip. The -6.1 ps left are the lanes' scan inputs in the
functional mode: the ECO lane's views carry the hold delay cells of its scan-in paths, and the
lanes' mode-less views time the SI pins although ``scan_en`` is low. ``constraints/silverfish.sdc``
now sets a setup false path to those pins outside shift, with the bench toggling every scan
input at random in func to show them ignored.

Round 1 was taken through the final report and GDS by hand, and ``signoff run
signoff/silverfish.toml -j 8 --out build/signoff/top5`` judged it: slack passed in both modes
(only the stale pending row failed), and so did routing, LVS, equiv, gatesim, bench,
coverage and mutants. ``electrical`` kept six slew pins at SS (``_07679_/C`` 447 ps,
``wire9954/Y`` 442 ps), nets of the round's own edits, which were judged on estimates, and
``clocks`` six return registers of ``u_config_bus.g_return[3]`` at 77.3 ps at TT, all behind one
leaf buffer of the tree builder that was already at its largest size. The ``ir`` check read
1.15% and 1.21% with only the top's own 8.5 mW, because the lane's sign-off run of record had
judged an earlier GDS of the ECO lane, so the lanes' power was not counted. The run feeds no
figure into the tables.

Top 12
~~~~~~

``make top-finish TOP_CORES=8`` at ``bb675c5``: the rebuilt power grid (M6 across the lanes'
pins at their middle, M7 pairs over every lane pin pair, M8 2.0 um at 6.25 um, M9 pairs between
the bump straps), the setup false path on the lanes' scan inputs outside shift, and clock-pin
slew repair that hands slow pins to a new buffer (17 sizings and splits at the tree stage). From
synthesis to GDS in 56 minutes (tree 7, global routing 19, detailed routing 19). The M7 straps
over the lanes cost no overflow: global routing ended at 0 on every layer, M7 at 1.1% of its
capacity. Global routing met setup (WNS 0.00 ps after repair) and detailed routing lost it
again (``6_finish.rpt``: WNS -51.22 ps, TNS -902.75 ps, slew slack -24 ps). Hold buffers: 2,531
at the tree stage and 179 at global route.

The ECO rounds (``make top-eco`` on the ECO lane's views; paths launched by a lane held to
20 ps of hold)::

    before 1   slow  setup   -51.2 ps  TNS   -902.8 ps  hold   -28.2 ps
    before 1   fast  setup   108.2 ps  TNS      0.0 ps  hold   -22.8 ps
    round 1: 538 cells new, resized or moved, 167 delay cells at hold endpoints
    after 1    slow  setup     0.9 ps  TNS      0.0 ps  hold     0.1 ps
    after 1    fast  setup   107.9 ps  TNS      0.0 ps  hold    -4.9 ps
    round 2: 57 cells new, resized or moved, 21 delay cells at hold endpoints
    after 2    slow  setup     2.2 ps  TNS      0.0 ps  hold    20.1 ps
    after 2    fast  setup   107.9 ps  TNS      0.0 ps  hold     3.6 ps
    before 3: 0 slew and capacitance violations
    round 3: 7 cells new, resized or moved, 3 delay cells at hold endpoints
    after 3    fast  setup   107.9 ps  TNS      0.0 ps  hold     3.6 ps
    after 3: 0 hold endpoints under target

This run's constraints predate the design-wide transition limit, which top 13 adds.

Its sign-off run (``build/signoff/top6``) read the static drop with the lanes' power counted
(374 mW in all): 1.34% on VDD and 1.35% on VSS (9.43 mV), against the top's share of 1.7%, the
figures that the grid model had given. ``silverfish_ir.png`` is the worst drop of both rails
in 2 um bins, drawn by ``make ir-map IR_MAP_RUN=build/signoff/top6`` (``scripts/ir_map.py``) from
that run's node voltages. The peak lies in the central channel west of the lanes, under the
clock trunk. The lanes show only their pins' middles, where sign-off feeds a hardened block.

Top 13
~~~~~~

``make top-finish TOP_BUILD=build/silverfish7 TOP_CORES=8`` at ``942e848`` to ``776d1c4``
(the design-wide transition limit, a 20 ps hold target on paths launched by the lanes), in a
build folder of its own beside top 12. The tree stage first stopped with EST-0104 while sizing a
wire buffer of the tree builder's repair; it now sizes only gates and its own buffers
(``bb675c5`` onward). The flow's final report read WNS -39.2 ps at SS before the ECO.

Its first ECO round ran with a hold target of 1 ps on paths from the top's inputs, rounds 2 and
3 with 6 ps (``build/diag`` script, the ECO variables of ``flow/silverfish.mk`` as committed
now)::

    before 1   slow  setup   -39.2 ps  TNS   -167.5 ps  hold   -36.3 ps
    before 1   fast  setup   127.4 ps  TNS      0.0 ps  hold   -35.4 ps
    round 1: 135 cells new, resized or moved, 25 delay cells at hold endpoints
    after 1    slow  setup     0.4 ps  TNS      0.0 ps  hold    -5.5 ps
    after 1    fast  setup   125.0 ps  TNS      0.0 ps  hold   -16.2 ps
    round 2: 32 cells new, resized or moved, 15 delay cells at hold endpoints
    after 2    fast  setup   124.9 ps  TNS      0.0 ps  hold    -4.1 ps
    after 3    slow  setup     2.4 ps  TNS      0.0 ps  hold    20.6 ps
    after 3    fast  setup   124.9 ps  TNS      0.0 ps  hold     3.2 ps

``signoff run signoff/silverfish.toml -j 8 --out build/signoff/top7 -D
top_base_run=build/silverfish7/results/asap7/silverfish/base -D
top_run=build/silverfish7/results/asap7/silverfish/eco``, read while DRC still ran::

    PASS  electrical   (only the stale pending row failed)
    OPEN  slack        hold/func/FF: -0.00377 ns, scan_in[33] to u_readout.u_fifo.rd_data[51]$_DFF_P_/SI; 2 of 6772 endpoints
    FAIL  clocks       slew/func/TT: 72.363 ps (at most 60), u_config_bus.g_return[3].error_q$_DFF_P_/CLK; 3 of 2802 pins over
    PASS  equiv, bench, gatesim, coverage, power, rtl, routing, ir, lvs, sdc, constrained, exceptions

The transition limit cleared every slew miss (top 12: 296 pins). The hold miss is the same
input path as in top 12, 7 ps worse than the rounds read it, and the clock-pin slew of three
return registers is back, just under the tree stage's 80 ps threshold at SS.

Top 12's sign-off run finished with DRC passing (463 of 2,312 windows, 603,252 markers in 17
rules that stock blocks break too) and levels passing against the lane's run of record.

Top 14
~~~~~~

``make top-finish TOP_CORES=8`` at ``8efeb53`` and ``make top-eco TOP_CORES=8`` at ``c487c6c``,
in ``build/silverfish``. Three causes found on top 13 were fixed at the tree and in the ECO
rounds:

- The clock's estimate. Top 13's routed clock arrived 55 ps after the tree stage's placement
  estimate at SS on average, and the top's registers 18 ps later than the lanes' taps. The same
  tree estimated with the clock wire's capacitance raised by 40% (15.6 ohm/um and 0.243 fF/um)
  came within 6 ps and 9.5 ps. The readout FIFO's branch still drifted 11 to 17 ps more than the
  rest, and the west end's registers 22 to 39 ps less.
- The clock-pin slew buffers. A buffer for the slow pins alone added a stage to those registers
  only, 70 to 90 ps after routing on top 13. The tree stage now gives the rest of the driver's
  loads a buffer too, and acts from 70 ps at SS. The free registers of a leaf meet the latest of
  its gates instead of their mean.
- The ECO's reference register. The rounds read the constraints written by the flow, whose input
  reference register (``u_readout.u_fifo.g_slot[3].word_q[13]``) the tree stage had chosen on
  its estimates. On top 13's database the input path ``scan_in[33]`` to the readout FIFO read
  +4.7 ps of hold at FF that way, and -3.8 ps, sign-off's figure, with the constraints read
  again on the extracted parasitics (-4.2 ps with three corners loaded). The rounds now read
  them again (``ECO_SDC``), and the port hold target went back from 6 ps to 3 ps.

The first ECO round now balances the clock on the routed wires
(``flow/silverfish/clock_balance.tcl``). On top 14 it found the lanes at 643.8 ps (SS) and
432.0 ps (FF) against 660.8 ps and 437.5 ps for the upper quartile group, so the lanes took no
delay, and it put 10 BUFx24 stages ahead of eight early groups (``clk_leaf_buf_5`` and
``clk_leaf_buf_14`` 57 and 51 ps early at SS). The other three rounds repaired::

    before 1   slow  setup   -14.0 ps  TNS    -44.0 ps  hold    -9.0 ps
    before 1   fast  setup   120.6 ps  TNS      0.0 ps  hold   -22.6 ps
    round 1: 18 cells new, resized or moved, 0 delay cells at hold endpoints
    after 1    slow  setup   -22.3 ps  TNS   -126.1 ps  hold    -9.0 ps
    round 2: 221 cells new, resized or moved, 94 delay cells at hold endpoints
    after 2    slow  setup    -7.0 ps  TNS    -13.4 ps  hold    19.2 ps
    after 2    fast  setup   129.6 ps  TNS      0.0 ps  hold    -2.5 ps
    round 3: 25 cells new, resized or moved, 12 delay cells at hold endpoints
    round 4: 4 cells new, resized or moved, 2 delay cells at hold endpoints
    after 4    slow  setup     2.3 ps  TNS      0.0 ps  hold    20.9 ps
    after 4    fast  setup   127.1 ps  TNS      0.0 ps  hold     3.4 ps
    after 4: 0 hold endpoints under target

The first sign-off run of top 14 passed slack and clocks, and failed both only on their pending
rows, which were then removed and the whole run started again.
