Lane to GDS
===========

``make lane-finish`` took the placed lane through the clock tree, timing repair, global and
detailed routing on M1 to M5, fill and GDS on 6 threads. The clock tree is the flow's own,
with the constraints read again after it (``flow/lane/post_cts.tcl``) so that the port
budgets follow the built tree.

Run 1
-----

At commit 7e4029f (lane inputs as at 26ca792). Detailed routing took 1 h 21 min and ended
clean::

    [INFO DRT-0199]   Number of violations = 10309.   (iteration 0)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 243970 um.
    Total number of vias = 463299.

Global routing had no overflow. The flow's final report (``6_finish.rpt``, both corners
loaded, one SPEF)::

    wns max -3.45
    tns max -22.14
    clk period_min = 933.45 fmax = 1071.30
    239.99 setup skew

``lane_route.png`` is the picture that the flow's final report wrote of this run (cells,
routing, pins and power straps).

The skew is between the macro clock gates, which sit near the root (97 ps), and the latest
registers (307 ps).

``signoff run signoff/lane.toml -j 4`` on this database (whole run, both modes)::

    PASS  placement, size, design, equiv, grid, lvs, crossings, coverage, bench,
          parasitics, corners, exceptions, clocks, constrained, sdc, macros, routing
    FAIL  structure    constant_output: img_flags[1] to img_flags[7]; unread_input: test_mode
    FAIL  electrical   slew/func/SS: 21 pins over; worst u_image_store/u_image2/u_clock_gate/u_icg/GCLK 0.3871 ns (at most 0.32)
                       port_buffers: scan_out[0] to scan_out[3] meet logic with no buffer
    FAIL  slack        setup/func/SS: -0.001648 ns, u_power/s3_pixel[1] to u_power/pw_saturated, 3 endpoints
                       hold/func/FF: -0.008614 ns, rst_n to vin_valid_port_q, 3 endpoints
                       (hold misses of the same ports at SS and TT, and in shift)
    FAIL  gatesim      fails from seed1, seed2, seed3, ones: ingest.sv:131 lane_select_onehot
    FAIL  mutants      83.333 % (at least 85), 25 of 30 caught
    FAIL  rtl          122 of 3565 registers' next states differ from the RTL
    ERROR power, ir    the workload test=workload fails on the final netlist: no verdict after 40 minutes
    ERROR record       runs/signoff.csv has no row for lane
    SIGNOFF FAIL lane (not signed off): 19 passed

The run took 64 minutes. Its figures, from ``build/signoff/lane/report.json``:

======================  ==========================================
figure                  value
======================  ==========================================
utilization             54.0%
die                     145.152 x 158.220 um (22,966 um2)
placed cells            44,575, with 3,755 registers
router and DRC errors   0 and 0 (11,842 markers of the stock kind)
setup slack             -1.6 ps (func, SS)
hold slack              -8.6 ps (func, FF)
clock latency and skew  280 ps and 29 ps at SS, 177 ps at FF
port skew               17 ps
line and branch cover   98.3% and 95.6%
======================  ==========================================

The mutants check is answered in ``runs/mutants.rst``. The rtl check lists 33 registers of the
RTL that the netlist lacks: the low three bits of the rotation products
(``g_rotate.product_i`` and ``product_q``) and of the front end's seed and next phasors, and
bit 0 of the segment base. They are constant, so synthesis removes them. The check's random
runs start them at random values in the RTL, and their fan-out (the accumulators and result
chain of processor 0, 122 registers) then differs. The RTL should not hold bits that are
always 0. The power check runs the workload on eight lanes of gates, which gave no verdict in
its 40 minutes.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

- The ten macro clock gates are ``ICGx1`` from the wrappers, and each drives one macro clock
  pin with a slew of 0.38 ns at SS. The flow may not size them, because ``ICG*`` is barred so
  that synthesis maps no clock gate of its own. ``post_cts.tcl`` now swaps them to ``ICGx3``.
- The last flop of each chain drives both its logic and ``scan_out``. ``post_cts.tcl`` now
  puts a buffer of its own on each scan output.
- The flow's slack at the end was within 10 ps of sign-off's. The repair after the clock tree
  now uses a setup margin of 10 ps and a hold margin of 20 ps, with slew and capacitance
  margins of 10%.
- The flag bits and ``test_mode`` are listed under ``[[allow]]`` in ``signoff/lane.toml`` with
  their reasons.
- The gate-level simulations fail in the first cycle. The sign-off bench starts every flop
  at a random value, and the two plain flops at the end of each reset synchronizer hold that
  value until two clock edges have passed, so the top's RTL assertions are checked on random
  state before the clocked reset arrives. The silicon runs those two cycles the same way, and
  the reset then clears the state. The assertions need a qualifier that disables them until
  the reset has been applied once. This is open.

Run 2
-----

At commit d0b5f62, from the clock tree on, with the fixes above. Detailed routing again ended
with 0 violations. The flow's final report::

    wns max -4.81
    tns max -20.35

``signoff run signoff/lane.toml --only slack,electrical,structure,clocks,corners,routing,drc,lvs,equiv,placement,grid,parasitics -j 6``
(not a whole run; mutants, gatesim, coverage, power and IR were left out, see below)::

    PASS  placement, equiv, parasitics, corners, lvs, grid, clocks, routing
    PASS  structure    (its pending row now has nothing under it and is removed)
    FAIL  electrical   slew/func/SS: 4 pins over; worst u_image_store/_1906_/B 0.3585 ns (at most 0.32)
                       slew/func/FF: 21 pins over; worst u_front_end/_23158_/B 0.3324 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.004814 ns, u_power/s3_pixel[1] to u_power/pw_saturated, 2 endpoints
                       hold/func/FF: -0.007152 ns, rst_n to vin_valid_port_q, 5 endpoints

    PASS  drc          3 of 3 items passed, 752 s
    SIGNOFF FAIL lane (not signed off): 9 passed; failed: structure; open: slack, electrical

The run took 13 minutes.

=====================  ===================  ===================
item                   run 1                run 2
=====================  ===================  ===================
macro clock gate slew  0.387 ns             within the limit
scan output buffers    missing              present
other slew misses      11 pins at SS        4 at SS, 21 at FF
setup, SS              -1.6 ps              -4.8 ps
hold, FF               -8.6 ps              -7.2 ps
=====================  ===================  ===================

The clock gates and scan outputs are fixed. The raised repair margins did not hold through
routing. The hold miss is on the reset input: sign-off takes the input's reference register
(``at_mean_arrival``) from one corner at a time and chose a register clocked at 163 ps at FF,
while the flow's session with both corners loaded chose another, so the flow saw no miss and
removed the hold buffers of run 1. The remaining misses are a few picoseconds, and the plan is
to close them by an ECO on the routed lane (hold buffers and sizing), as a scripted stage.
Gatesim, power and IR were not run on this database. The gate-level workload of eight lanes
needs more than the check's 40 minutes, and a longer time-out (``patience``) has not been set
yet.

Run 3
-----

At commit ``1698a04`` (with ``45382d9`` for the front end), a rebuild from synthesis after the
RTL changes that run 1's rtl check asked for (``122 of 3565 registers' next states differ from
the RTL``): the carry rows' low bits and the segment base's low bits are no longer registers,
and the front end keeps one valid register for its two equal outputs. The lane's interface is
frozen from run 2 (``flow/lane/interface.json`` and ``interface_pins.tcl``), and the LEF that
this run wrote is identical to run 2's, so the top's floorplan stands. The repair at global
route now has margins of 10 ps for setup, 20 ps for hold and 15% for slew and capacitance.

Synthesis gave 45,255 cells with 3,752 registers. Global routing took 36 seconds with no
overflow, and detailed routing 51 minutes on 8 threads, ending clean (14,663 violations after
the first pass, then 2,567, 2,092, 106, 2, 2 and 0). The flow's final report showed -0.34 ps
of setup, -6.84 ps of hold on ``rst_n`` to ``vin_valid_port_q`` at FF, and no slew or
capacitance miss.

``signoff run signoff/lane.toml --record -j 6``, the whole run in ``func`` and ``shift``, took
about 45 minutes beside other runs::

    PASS  lock, placement, size, structure, design, lvs, parasitics, corners, equiv, grid,
          crossings, clocks, exceptions, constrained, sdc, routing, coverage, bench, macros,
          drc, mutants
    OPEN  slack        setup/func/SS: -0.000336 ns, u_power/s3_pixel[1] to u_power/pw_wr_data[30]
                       hold/func/FF: -0.007389 ns, rst_n to vin_valid_port_q, 10 of 7762 endpoints
                       hold/func/TT: -0.000651 ns, rst_n to rst_n_port_q (the same in shift)
    FAIL  gatesim, rtl, power, ir, electrical, record
                       nothing fails under the pending row: remove the row
    SIGNOFF FAIL lane (not signed off): 21 passed

Every check but slack passed, and the six failures were pending rows with nothing left under
them, which are removed, so the lane stands OPEN on slack alone. The run wrote
``runs/signoff.csv``.

========================  ============  ============  ============
figure                    run 1         run 2         run 3
========================  ============  ============  ============
setup, SS                 -1.6 ps       -4.8 ps       -0.3 ps
hold, FF                  -8.6 ps       -7.2 ps       -7.4 ps
slew misses               21 (SS)       4 SS, 21 FF   0
rtl check                 122 differ    not run       pass
gate-level runs           fail          not run       pass
power, power run          no verdict    not run       45.6 mW
IR drop                   no verdict    not run       0.65% (limit 0.8%)
utilization               54.0%                       54.7%
clock latency and skew    280 and 29 ps               280 and 20 ps at SS
port skew                 17 ps                       9.6 ps
lines and branches        98.3, 95.6%                 99.7, 98.7%
mutants                   83.3%                       93.3%
========================  ============  ============  ============

The macro power check (``make macro-power``) read the run's ``power/instances.tsv``: each SRAM
lists only its output nets' power (0 to 0.084 mW), and the run's macro power of 19.655 mW is
the nine figures (19.5 mW) plus that, so each figure counts once.

The hold miss is the same as in run 2. The flow's two-corner session takes another reference
register for the reset input's budget than sign-off's one-corner runs, and repair leaves the
endpoint (``RSZ-0064``).

ECO on run 3
~~~~~~~~~~~~

``flow/lane/eco.tcl`` is the ECO stage for these last picoseconds. It reads the finished lane
with its SPEF at both corners, repairs slew, hold and setup, puts a delay cell at each hold
endpoint that repair leaves where setup allows, locks every unchanged cell around
legalization, and reroutes the nets of new, resized or moved cells. On a copy of run 2 it fixed
setup (-4.8 to +10.3 ps), left the reset input's hold, and its detailed route stopped on a pin
without an access point (``DRT-1231``) on a net that the ECO had not touched; the script now
reroutes such a net and tries again. Its delay-cell step first crashed in ``get_property``,
because a later path search freed the paths of an earlier one, and now lists the endpoints
first.

On run 3 (commit ``ddfd237``, in the flow variant ``eco``)::

    ECO before, slow: setup -0.3 ps, hold 4.2 ps
    ECO before, fast: setup 99.0 ps, hold -6.6 ps
    ECO: delay cell at vin_valid_port_q$_SDFF_PN0_/D, hold -6.571674 ps, setup 36.546543 ps
    ECO: delay cell at rst_n_port_q$_DFF_P_/D, hold -4.219819 ps, setup 51.409431 ps
    ... four more, then a second one at rst_n_port_q$_DFF_P_/D (hold -4.487813 ps, setup 37.740810 ps)
    ECO repaired, slow: setup 4.8 ps, hold 23.3 ps
    ECO repaired, fast: setup 100.9 ps, hold 0.2 ps
    ECO: 119 cells new, resized or moved, 241 nets to reroute.

Detailed routing ended clean (202, 18, 15 and 0 violations) in about 20 minutes on 8 threads.
Sign-off's slack and electrical checks on the result (``-D lane_run=build/lane/results/asap7/lane/eco``,
not a whole run)::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        setup/func/SS: -0.007199 ns, rst_n to rst_n_port_q$_DFF_P_/D
                       hold/func/FF: -0.000847 ns, cfg_addr[2] to cfg_addr_port_q[2]$_DFF_P_/D, 3 endpoints

=============  ===========  ===========
figure         run 3        after ECO
=============  ===========  ===========
setup, SS      -0.3 ps      -7.2 ps
hold, FF       -7.4 ps      -0.8 ps
=============  ===========  ===========

Hold came within a picosecond, but the reset input lost setup: the ECO judged each delay cell
on a new net without parasitics, so the second cell at ``rst_n_port_q`` looked harmless and
cost 7 ps at SS once extracted. The next round should estimate parasitics for the new nets
before judging, give an endpoint one cell per round, and rerun the extraction between rounds.
The sign-off run of record stays run 3 without the ECO, and ``make lane-eco`` is not yet part of
``make signoff``.

``lane_route.png`` is now the final report's picture of this run.

Run 4 and its ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~

Run 4 is run 3 rebuilt from a clean ``build/`` on 8 threads (``make lane-finish
LANE_CORES=8``, 40 minutes from synthesis to GDS on this machine). Its inputs are those of run 3,
and it gave the same figures (``6_finish.rpt``: WNS and TNS -0.34 ps).

The ECO stage is now ``flow/common/eco.tcl``, one round an OpenROAD session, every round timed
on the SPEF that the previous one extracted, at SS, FF and TT. A first version wrote each
round's database after ``extract_parasitics``, which drops the router's patches. Its one round
on run 4 met slack (sign-off +3.4 ps setup, +0.3 ps hold), but sign-off then found 598 M2 and
2,985 M3 corner-spacing markers in ``routing``, M2.S.6 in ``drc`` and five M2 shapes of the
database missing from the GDS, and a second round stopped in the router (``checkConnectivity
break, net cfg_addr[3]``, then signal 11). The script now writes the database before the
extraction. ``make lane-eco LANE_CORES=8`` at ``f13283f`` then took rounds 1 to 3 (13, 2 and
0 cells) to +3.2 ps of setup and +1.4 ps of hold, and its whole sign-off run passed
(``SIGNOFF PASS``, +4.5 ps and +1.0 ps). Two faults of the script were found later on the 897 ps
rounds and the top: a round did not count pin swaps or the loads of a new buffer as changes, and
buffer removal crashed the tool. The rounds now compare each pin's net and skip buffer removal.
The lane was taken through the rounds again on that script at ``cd44f1b``
(``eco_rounds.txt``)::

    before 1   slow  setup    -0.3 ps  TNS     -0.3 ps  hold     4.2 ps
    before 1   fast  setup    99.0 ps  TNS      0.0 ps  hold    -6.6 ps
    round 1: 66 cells new, resized or moved, 10 delay cells at hold endpoints
    after 1    slow  setup     1.3 ps  TNS      0.0 ps  hold    22.9 ps
    after 1    fast  setup   101.4 ps  TNS      0.0 ps  hold     0.8 ps
    round 2: 5 cells new, resized or moved, 2 delay cells at hold endpoints
    after 2    slow  setup     2.9 ps  TNS      0.0 ps  hold    22.9 ps
    after 2    fast  setup   101.4 ps  TNS      0.0 ps  hold     1.5 ps
    round 3: targets met, no edits

The ten hold endpoints of round 1 are all port registers and scan inputs fed from the lane's
inputs (``vin_valid``, ``rst_n``, ``vin_data``, ``img_req``, ``cfg_addr`` and four scan-in
paths), whose target is 1 ps. Inside the lane no hold endpoint is under 7 ps. The cell count
now includes the loads of each new buffer, whose nets changed. The rounds took 29 minutes and
the final report and GDS 6 more.

``signoff run signoff/lane.toml -j 4 --record`` on the result (``lane_run`` is now the ECO
folder), 26 minutes::

    PASS  slack        36 of 36 items passed, 560 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1392 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================  ============  ==============
figure            run 4         run 4 with ECO
================  ============  ==============
setup, SS         -0.3 ps       +4.2 ps
hold              -6.6 ps (FF)  +1.0 ps
routing, DRC      pass, pass    pass, pass
IR drop, VSS      0.65%         0.65%
power (TT)        45.6 mW       45.6 mW
verdict           OPEN          PASS
================  ============  ==============

``make macro-power`` on this run passed (19.656 mW for the nine SRAMs, 19.5 mW of figures and
0.156 mW of their nets), as did ``make lane-check-floorplan`` (0 rules failed) and ``make
four-state``.

This is the lane of record. Its figures are in ``runs/signoff.csv``.

Lane 4 ECO on the later round script
------------------------------------

The round script gained settings after ``cd44f1b`` (``ECO_SDC``, ``ECO_ISOLATE_FANOUT``,
``ECO_ROUND1_TCL``) that the lane's 930 ps rounds do not set, and ORFS now runs it through
``flow/common/eco_round.tcl``. The recipe of ``make lane-eco`` was run at ``f0647df`` into a
scratch variant (``build/lane/results/asap7/lane/eco_check``). Its rounds read as before
(-0.3 ps, then +1.3 ps and +2.9 ps at SS, 66 and 5 cells, round 3 with targets met), and
``scripts/eco_count.py`` found no instance added, removed, resized, swapped or moved between the
two second-round databases. Their SPEF files differ only in the header's date. The final report
and GDS of the scratch variant were not made.
