Timing ECO to 897 ps
====================

The next stepping clocks the imager at 897 ps from the channelizer's PLL. It is the base
revision with the same RTL, floorplan, macros, pins, clock tree and scan order, brought from
930 ps to 897 ps by a timing ECO on each level's routed database. A round may resize cells, swap
Vt within the SLVT cap, add or remove buffers and move cells by up to 5 um, and touches at most
4% of the level's instances. This note sets up that revision and times the base at 897 ps.

Revision
--------

Each level has a sign-off configuration of its own for the ECO revision. Both include the
locked limits unchanged, so every base target still holds, and add a ``[frozen]`` table and
the 897 ps period as a goal.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``signoff/lane-eco.toml``
     - the lane at 897 ps, frozen against the lane's routed base
   * - ``signoff/silverfish-eco.toml``
     - the top at 897 ps, frozen against the top's routed base
   * - ``designs/lane-eco.json``
     - the lane's design description with ``clk`` at 0.897 ns
   * - ``designs/silverfish-eco.json``
     - the top's design description with ``clk`` at 0.897 ns
   * - ``constraints/eco/``
     - both levels' constraints at 897 ps, by mode

The locked clock entry bounds ``clk`` at 930 ps and binds first, so the ECO configurations
hold the period by a goal on ``period_ns`` (at most 0.897 ns). The ``[frozen]`` table of each
level keeps ports, pins, pin order, outline, clock tree and logic against the base's
``6_final.odb``, so that only sizes, buffers, inverter pairs and like-pin swaps may differ.
Placement is not kept, because a round may move cells.

The database paths are ``[vars]`` entries:

.. list-table::
   :header-rows: 1

   * - entry
     - default
     - use
   * - ``lane_base``
     - ``build/lane/results/asap7/lane/eco``
     - the lane's routed base, its 930 ps closure
   * - ``lane_run``
     - ``build/lane/results/asap7/lane/eco897``
     - the lane's ECO result
   * - ``top_base``
     - ``build/silverfish/results/asap7/silverfish/eco``
     - the top's routed base, its 930 ps closure
   * - ``top_run``
     - ``build/silverfish/results/asap7/silverfish/eco897``
     - the top's ECO result
   * - ``lane_run``, ``lane_views`` (top)
     - ``build/lane/results/asap7/lane/eco897``
     - the ECO lane's GDS and abstract at the top

Constraints
~~~~~~~~~~~

``constraints/eco/lane.sdc`` and ``constraints/eco/silverfish.sdc`` are the base files with
the ``clk`` period at 897 ps. The top's one-period bound on its asynchronous resets and APB
crossings (``core_bound``) follows the period to 897 ps. Every exception and its comment is as
in the base. The mode files are copies of the base's, so that the revision's constraints stand
in one folder. The base SDCs are unchanged, so the base flow does not rebuild.

The port budgets are shares of the period, so they scale with it, and the APB and scan shift
budgets stay on their own clocks:

===========================  ==========  ===========  ===========
interface                    share       at 930 ps    at 897 ps
===========================  ==========  ===========  ===========
ingest link, west            65%         604.5 ps     583.05 ps
readout stream, east         40%         372 ps       358.8 ps
snapshot sync, north         50%         465 ps       448.5 ps
APB, north (pclk)            4.0 ns      4.0 ns       4.0 ns
lane ports, top's share      75%         697.5 ps     672.75 ps
scan shift (10 ns)           50%         5.0 ns       5.0 ns
===========================  ==========  ===========  ===========

Lock
~~~~

A variant inside ``signoff/lane.toml`` was tried in a scratch copy and the lock accepted it,
with one more item (``limits: 0 locked limits files of this name are not included``). It was
not used, because a configuration file has no conditions. The ``[frozen]`` table and the
897 ps goal would apply to the base as well, and the base's run would take a variant's name.
The ECO configurations are files of their own. ``signoff validate`` on each::

    The keys, types and limits are valid. No check was run.

``signoff run signoff/lane-eco.toml --only lock --out build/signoff/eco-lock-lane`` (and the
same for the top into ``build/signoff/eco-lock-silverfish``)::

    PASS  lock         1 of 1 items passed, 0 s
            pass files: 0 of 2 locked files are missing or changed
    SIGNOFF PARTIAL lane-eco (not signed off): 1 passed; ...

No locked limits file carries the name ``lane-eco``, so the lock does not ask which file these
configurations include. Each includes its level's locked file by path, and a copy of the lane's
configuration that included an unlocked copy of the limits drew the note ``this configuration
includes no locked *.limits.toml``, which the real one does not.

Instance count
--------------

``scripts/eco_count.py`` compares a level's ECO result with its base by instance name and
counts added, removed, resized, Vt-swapped and moved cells, and any cell whose master changed
function. Filler, tap and decap cells are not counted. It fails when the touched instances
exceed 4% of the base's count or a cell moved more than 5 um, and when it cannot read a
database. ``scripts/eco_count.mk`` holds ``eco-count-lane``, ``eco-count-top`` and
``eco-count-selftest``.

The self-test (``make -f scripts/eco_count.mk eco-count-selftest``, on the lane's base
``build/lane/results/asap7/lane/base/6_final.odb``, 46,412 counted instances, budget 1,856)
plants changes in fresh copies of the base in memory, and each count must equal what was
planted:

==========================================  =========  =========
input                                       touched    result
==========================================  =========  =========
the base against itself                     0          pass
464 removed, 464 resized, 464 added         1,392      pass
2,320 resized                               2,320      fail
2,320 Vt-swapped                            2,320      fail
2,320 moved by 1 um                         2,320      fail
one cell moved by 6 um                      1          fail
==========================================  =========  =========

::

    ECO COUNT SELFTEST PASS: both good inputs passed, every bad input failed, every count as planted

On the lane database in ``build/lane/results/asap7/lane/eco1``, a result of
``flow/lane/eco.tcl`` at 930 ps, it counts 117 added, 1 resized and 1 Vt-swapped cell (119,
0.26%), the same total as the ECO's own log line on run 3. The top's base against itself gives
13,563 counted instances and a budget of 543.

Dry run, lane
-------------

``signoff run signoff/lane-eco.toml --only slack -j 4 -D lane_run=build/lane/results/asap7/lane/base --out build/signoff/eco-dry-lane``
timed the lane's run of record (run 3, ``build/lane/results/asap7/lane/base/6_final.odb``)
with the ECO constraints, in 4 minutes 35 seconds::

    fail setup/func/SS: -0.033336 ns (at least 0), u_power/s3_pixel[1]$_DFF_P_/QN to u_power/pw_wr_data[30]$_DFF_P_/D; 28 of 7762 endpoints miss, by 0.4475 ns in all
    fail hold/func/TT: -0.000651 ns (at least 0), rst_n to rst_n_port_q$_DFF_P_/D; 1 of 7762 endpoints miss, by 0.000651 ns in all
    fail hold/func/FF: -0.007389 ns (at least 0), rst_n to vin_valid_port_q$_SDFF_PN0_/D; 10 of 7762 endpoints miss, by 0.02 ns in all
    SIGNOFF FAIL lane-eco (not signed off): 0 passed; failed: slack

Failing endpoints, WNS and TNS of that run, in ps:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup WNS       setup TNS       hold WNS        hold TNS
=====  ======  ==============  ==============  ==============  ==============
func   SS      -33.3 (28)      -447.5          +3.5            0
func   TT      +68.4           0               -0.7 (1)        -0.7
func   FF      +92.3           0               -7.4 (10)       -20.0
shift  SS      +2,284          0               +3.5            0
shift  TT      +2,344          0               -0.7 (1)        -0.7
shift  FF      +2,368          0               -7.4 (10)       -20.0
=====  ======  ==============  ==============  ==============  ==============

The setup misses lie in two places. Twenty of the 28 endpoints are the power unit's write
data (19 bits) and its saturation flag, all from ``u_power/s3_pixel[1]``, whose output feeds
102 loads through one BUFx10. The other eight are the front end's next phasor, from three
registers of its first stage:

======================================  ======================================  =========
start                                   end                                     slack, ps
======================================  ======================================  =========
``u_power/s3_pixel[1]``                 ``u_power/pw_wr_data[30]``              -33.3
``u_power/s3_pixel[1]``                 ``u_power/pw_wr_data[62]``              -32.6
``u_power/s3_pixel[1]``                 ``u_power/pw_wr_data[40]``              -32.5
``u_front_end/s1_z[18]``                ``u_front_end/s2_next_q[15]``           -18.1
``u_front_end/s1_z[18]``                ``u_front_end/s2_next_i[5]``            -12.4
``u_power/s3_pixel[1]``                 ``u_power/pw_saturated``                -7.7
``u_front_end/s1_k[24]``                ``u_front_end/s2_next_q[46]``           -4.9
``u_front_end/s1_k[27]``                ``u_front_end/s2_next_i[21]``           -3.8
======================================  ======================================  =========

The hold misses are the base's own, since an input's hold does not depend on the period. They
are the same ten endpoints at FF (-7.4 ps) that keep the base open at 930 ps: ``rst_n``,
``vin_data`` and ``cfg_addr`` into their port registers, and four scan inputs.

To estimate the size of a fix, an OpenROAD session (not a sign-off check) read the same
database, the SS Liberty, sign-off's SS SPEF from this run and ``constraints/eco/lane.sdc`` in
``func``. It gave the same WNS and TNS (-33.34 ps, -447.50 ps) and counted the cells on each
endpoint's worst path, clock buffers left out:

==============================  =========  =====  ==============
endpoints with setup slack      endpoints  cells  share of 46,412
==============================  =========  =====  ==============
below 0                         28         175    0.38%
below +10 ps                    55         404    0.87%
below +16.7 ps (worst + 50 ps)  89         603    1.30%
==============================  =========  =====  ==============

A fix resizes or swaps some cells on each path, not all of them, and the hold repair adds about
one delay cell per endpoint, so even the widest band lies well inside the budget of 1,856. The
failing paths start from four registers (those within 50 ps of the worst from eight), and a
fix at ``u_power/s3_pixel[1]``'s fan-out (a split of its 102 loads) serves twenty endpoints at
once.

Dry run, top
------------

The top's pass 1 (``build/silverfish/results/asap7/silverfish/base/6_final.odb``, routed
without the repair at global route) is not closed at 930 ps: its own sign-off run missed setup
by 330.5 ps at SS and hold by 79.7 ps at FF. It was timed at 897 ps all the same, with the
lane's views in ``build/lane`` as they stood, written from the lane's run 3::

    signoff run signoff/silverfish-eco.toml --only slack -j 4 -D top_run=build/silverfish/results/asap7/silverfish/base \
        -D lane_run=build/lane/results/asap7/lane/base -D lane_views=build/lane --out build/signoff/eco-dry-top

It took 2 minutes 34 seconds::

    fail setup/func/SS: -0.36351 ns (at least 0), u_config_bus.lane_cfg_wdata[30]$_DFF_P_/QN to u_lane3/cfg_wdata[30]; 433 of 6777 endpoints miss, by 34.91 ns in all
    fail output_setup/func/SS: -0.095751 ns (at least 0), u_credit.ing_credit$_SDFF_PN0_/QN to ing_credit; 1 of 136 endpoints miss, by 0.09575 ns in all
    fail hold/func/FF: -0.079743 ns (at least 0), u_config_bus.lane_cfg_wdata[23]$_DFF_P_/QN to u_lane4/cfg_wdata[23]; 410 of 6772 endpoints miss, by 10.92 ns in all
    SIGNOFF FAIL silverfish-eco (not signed off): 0 passed; failed: slack

WNS in ps, with failing endpoints in parentheses and TNS in ps, from that run (output checks
counted with the rest):

=====  ======  ==================  ===========  ==================  ===========
mode   corner  setup WNS           setup TNS    hold WNS            hold TNS
=====  ======  ==================  ===========  ==================  ===========
func   SS      -363.5 (434)        -35,008      -48.6 (22)          -460
func   TT      -123.6 (23)         -1,594       -66.7 (135)         -1,953
func   FF      +4.8                0            -79.7 (411)         -10,944
shift  SS      +348.6              0            -48.6 (22)          -460
shift  TT      +474.3              0            -66.7 (135)         -1,953
shift  FF      +546.4              0            -79.7 (411)         -10,944
=====  ======  ==================  ===========  ==================  ===========

In shift the reset synchronizers' removal also misses, by 32.9 ps at SS (``rst_n``, 2
endpoints), 0.5 ps at TT and 2.5 ps at FF (``presetn``), as at 930 ps. The worst setup paths
are the broadcast nets into the lanes:

==========================================  ==========================  =========
start                                       end                         slack, ps
==========================================  ==========================  =========
``u_config_bus.lane_cfg_wdata[30]``         ``u_lane3/cfg_wdata[30]``   -363.5
``u_config_bus.lane_cfg_wdata[30]``         ``u_lane7/cfg_wdata[30]``   -357.7
``u_ingest.beat_data[3]``                   ``u_lane3/vin_data[3]``     -338.7
``u_config_bus.lane_cfg_wdata[30]``         ``u_lane2/cfg_wdata[30]``   -334.0
``u_credit.ing_credit``                     ``ing_credit``              -95.8
==========================================  ==========================  =========

Of the 434 setup endpoints at SS, 222 are lane pins fed from the ingest beat register, 54 from
the configuration write data and 64 top registers fed from ``ing_data``. A session like the
lane's (SS Liberty, ``build/lane/lane_slow.lib``, sign-off's SS SPEF of this run) gave the same
WNS and TNS and counted 1,137 cells on the failing paths, clock buffers and lanes left out.
That is 8.4% of the top's 13,563 instances against a budget of 543, before any of the 411 hold
endpoints at FF. The top cannot reach 897 ps by an ECO from pass 1. Its 930 ps closure (the
next route, with the repair at global route) must come first, and the dry run should be
repeated on that database.

Constraint checks
-----------------

The ECO constraints were also run through sign-off's constraint checks on the base databases,
with the same ``-D`` settings as the dry runs
(``--only sdc,constrained,exceptions``, into ``build/signoff/eco-sdc-lane`` and
``build/signoff/eco-sdc-top``)::

    lane:  PASS  exceptions   3 of 3 items passed
           PASS  constrained  19 of 19 items passed
           PASS  sdc          20 of 20 items passed
    top:   PASS  exceptions   3 of 3 items passed
           PASS  constrained  19 of 19 items passed
           PASS  sdc          21 of 21 items passed
           figures: timed_endpoints=13832 exceptions=16 excepted_endpoints=368 max_delays_ns=0.897

Margins of the base flow
------------------------

The base flow repairs timing after the clock tree and at global route with these margins:

=====================  ==============  ==============
setting                lane            top
=====================  ==============  ==============
SETUP_SLACK_MARGIN     10 ps           0
HOLD_SLACK_MARGIN      20 ps           10 ps
SLEW_MARGIN            15%             not set
CAP_MARGIN             15%             not set
=====================  ==============  ==============

The lane's margins were set from its run-2 sign-off (``runs/lane_route.rst``), which missed
setup by 4.8 ps at SS, hold on the reset input by 7.2 ps at FF and slew at four pins. The
flow's own slack had ended within 10 ps of sign-off's, so a repair to zero left misses after
routing.
The top's settings carry no written reason in ``flow/silverfish/config.mk``. Both levels aim
these margins at 930 ps. The lane stands 0.3 ps short of it, the top is not closed, and
neither is tuned to 897 ps.

The 33 ps of the dry run's WNS is the period cut itself (930 - 897 = 33 ps) on the base's
-0.3 ps, so the base holds no hidden setup reserve for the new stepping.

Lane ECO rounds at 897 ps
-------------------------

``make lane-eco897`` runs ``flow/common/eco.tcl`` from the 930 ps lane of record
(``build/lane/results/asap7/lane/eco``) with ``constraints/eco/lane.sdc``. Four attempts were
made. The first two stopped short of a result of record, the third was stopped after one round,
and the fourth closed.

The first ran three rounds with a version of the script that compared master and place alone:

====  ==================  ==================  ===========================
round  SS setup before     SS setup after      cells touched
====  ==================  ==================  ===========================
1     -27.3 ps            -20.1 ps            14
2     -20.1 ps            -14.4 ps            report not kept
3     -14.4 ps            (no change seen)    2 pin swaps, not rerouted
====  ==================  ==================  ===========================

Round 3's ``repair_timing`` met setup (+2.2 ps on its estimate) by swapping the pins of two
cells, which the script did not count as a change, so it declared the round empty and the
rounds ended on round 2. Rounds 1 and 2 had swapped pins on six cells without rerouting them as
well, so that database is not usable. The script now compares every pin's net too.

The second attempt ran one round before it was stopped to free the machine for the top:
-27.0 ps to -22.9 ps at SS with 15 cells (14 Vt swaps), hold +3.5 ps at FF. Its repair reached
-4.9 ps on its own estimate. The 18 ps that the reroute gave back lie on the power unit's write
data from ``u_power/s3_pixel[1]``, whose output drives 102 loads through one BUFx10
(``place5665``): the first gate behind it takes 160 ps at SS, most of it the wire of that net.
A net whose pins change loses its extracted wires and is timed on pin loads alone until the
next extraction, so each round recovers only part of what it plans. Repair did not split the
net.

The rounds now isolate loads (``ECO_ISOLATE_FANOUT=32`` for the 897 ps rounds): a net with
more than 32 loads on a failing setup path keeps only the loads on failing paths, and the
others move behind new buffers. In the third attempt they moved behind one BUFx6f, and the
first round came out at -25.2 ps: the 99 loads behind that buffer then failed in turn, on a net
as long as before, and the second round isolated that buffer's net again. It was stopped. In the
fourth attempt the other loads are halved by place until each group has at most 32, and each
group gets its own buffer at its centre:

::

    [INFO FLW-0957] ECO round 1: u_power/net5664 keeps 3 loads on failing paths, 99 move behind 4 buffers.
    [INFO FLW-0957] ECO round 1: u_front_end/net5779 keeps 1 loads on failing paths, 41 move behind 2 buffers.

The 897 ps rounds also read the constraints again on the extracted parasitics (``ECO_SDC``),
as the top's rounds do. Figures in ps, on each round's extraction:

=======  =========  =========  =========  ==================================================
round    SS setup   FF setup   FF hold    instances touched (``make eco-count-lane``)
=======  =========  =========  =========  ==================================================
before   -27.0      +94.3      +0.5
1        -1.7       +92.9      +1.2       33: 6 load buffers, 6 delay cells, 21 Vt swaps
2        +2.3       +93.2      +1.2       1 Vt swap
3        +2.3       +93.2      +1.2       none, targets met
total                                     34 of 46,425 (0.07%), no cell moved
=======  =========  =========  =========  ==================================================

Hold at SS and TT stays above 14 ps. TNS at SS went from -348.6 ps to 0. The round script's own
lines are in ``build/lane/reports/asap7/lane/eco897/eco_rounds.txt`` and the counts beside it.

Top ECO rounds at 897 ps
------------------------

``make top-eco897 TOP_CORES=6`` at ``6bb4e74`` (round script at ``18c6d48``) ran from top 14's
930 ps closure (``build/silverfish/results/asap7/silverfish/eco``) with the 897 ps lane's views
and GDS, ``constraints/eco/silverfish.sdc`` read again on each round's parasitics, and load
isolation at 32 loads, which found no net to split. The clock tree is not touched: the first
round's clock balance runs in the 930 ps closure only. Figures in ps, on each round's
extraction, with the instances that ``make eco-count-top`` counts:

=======  =========  =========  =========  ==================================================
round    SS setup   FF setup   FF hold    instances touched
=======  =========  =========  =========  ==================================================
before   -28.8      +115.6     +3.4       TNS -1,543.8 ps at SS
1        -6.1       +120.9     +2.9       100: 3 delay cells, 18 resized, 79 Vt swaps
2        +2.2       +120.9     +2.9       10: 3 resized, 7 Vt swaps
3        +2.7       +122.2     +2.3       none (one hold endpoint under the 3 ps target)
total                                     106 of 14,860 (0.71%), largest move 1.8 um
=======  =========  =========  =========  ==================================================

The endpoint left under target in round 3 is the input path ``scan_in[33]`` to
``u_readout.u_fifo.rd_data[51]`` at +2.3 ps, which no delay cell could take without breaking
its setup. Round 3's figures differ from round 2's after-figures because the constraints are
read again at the start of each round, and with them the input reference register.

Sign-off of the revision
------------------------

``signoff run signoff/lane-eco.toml -j 6 --record`` on the 897 ps lane gave SIGNOFF PASS (29
checks; levels does not apply to the lane): setup +2.2 ps at SS, hold +1.4 ps at FF, IR 0.67%,
46.5 mW, DRC, LVS, equivalence, frozen and the benches passing. ``signoff run
signoff/silverfish-eco.toml -j 6 --record`` on the top then gave SIGNOFF PASS (30 checks): setup
+4.1 ps at SS, hold +1.6 ps at FF, IR 1.43% (9.99 mV at 382.4 mW) against the top's share of
1.7%, clocks, electrical, DRC (3,345 s), LVS, levels and frozen passing. Both runs' figures are
in ``runs/signoff.csv``. The floorplan and SLVT check passes on both levels' 897 ps databases
(SLVT 0.3% of the lane's cells, 2.3% of the top's), and scan shift passes on both netlists
(``runs/scan_shift.rst``).

What was not done
-----------------

- ``make signoff`` has not built the revision from a clean checkout, and ``signoff run
  --release`` has not run on either level or revision.
- Flat timing at 897 ps is in ``runs/flat_timing.rst``. Flat timing fails at 930 ps already,
  on the return registers' clock (see there), and the 897 ps rounds leave the clock tree as it
  is.
- The top's 897 ps rounds were run once, with three rounds of four used.
