Release 1.0: make signoff from a fresh clone
============================================

The release run is commit ``a4c2b33``, cloned afresh into an empty folder with ``build/`` an empty
link to a cache folder, on a machine that held no earlier build. It ran::

    SIGNOFF_FLAGS=--release make signoff

from 12:12 to 15:50 (13,084 s, 3 h 38 min) on the 15 cores, with the thread counts of record
(``scripts/signoff.sh``). ``runs/release_1.0.md`` gives its verdicts, figures and step times, written by
``scripts/release_figures.py`` from the four reports and ``build/signoff_times.txt``. The
longest chain was lane to GDS (38.9 min), its views (1.3), the top to GDS (47.6), the top's four
930 ps ECO rounds (47.7), the top's sign-off (42.3), scan shift (18.4) and flat timing (11.3).
Beside it, the 897 ps revision's top rounds (34.4) and sign-off (48.1) ended at the same time.

Verdicts, each a whole ``signoff run`` with ``--release``::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silverfish: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS silverfish-eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` itself ended with an error, as expected, because the project's flat timing
fails (``signoff/pending``)::

    failed: flat-timing flat-timing-eco897
    signoff: 22 passed, 2 failed, 13084 s in all

Own checks in that run
----------------------

=========================  ===========================================================  ======
check                      run on                                                       result
=========================  ===========================================================  ======
four-state                 RTL of both levels                                           pass
floorplan, scan, SLVT      lane and top after placement, top's 897 ps final database     pass
macro power                the lane's power run (19.656 mW for the nine SRAMs)          pass
ECO instance count         897 ps rounds: lane 34 (0.07%), top 106 (0.71%)              pass
scan shift                 lane and top, 930 ps and 897 ps final netlists, 35 chains    pass
flat timing, 930 ps        both final netlists and SPEF                                 fail
flat timing, 897 ps        not run: the step needed the 930 ps step to pass             unrun
=========================  ===========================================================  ======

The 897 ps flat timing step waited on the 930 ps one to keep the two from running side by side,
and the step driver then left it unrun when the 930 ps step failed. The driver now waits for
such steps to end, whatever their result (``after:`` in ``scripts/signoff.sh``, commit
``2191dfe``, tried on stub steps). The same make target ran by hand on the release run's
897 ps databases afterwards, in 578 s::

    slow func at 897 ps: setup -32.35 ps, hold -11.52 ps, TNS -2236.35 ps, crossing setup -32.35 ps
      (u_ingest.beat_data[1]$_DFF_P_ -> u_lane3/vin_data_port_q[1]$_DFF_P_)
    fast func at 897 ps: setup 118.61 ps, hold -6.02 ps
    slow func: lanes_to_top skew 104.77 ps over 44.85 ps
    fast func: lanes_to_top skew 76.69 ps over 44.85 ps
    flat timing 6_final_897ps: FAIL, negative slack and crossing skew over 5% of the period

and the 930 ps step of the release run::

    slow func at 930 ps: setup -33.84 ps, hold -12.03 ps, TNS -1592.42 ps, crossing setup -33.84 ps
      (u_ingest.beat_data[46]$_DFF_P_ -> u_lane3/vin_data_port_q[46]$_DFF_P_)
    fast func at 930 ps: setup 124.87 ps, hold -7.08 ps
    slow func: lanes_to_top skew 104.90 ps over 46.50 ps
    fast func: lanes_to_top skew 76.80 ps over 46.50 ps

Both equal the figures of record in ``runs/flat_timing.rst``.

SLVT share
----------

The floorplan check counted fillers, taps and decaps, which carry a Vt flavour, among the
cells, and so read the top's final SLVT share as 2.0% (3,052 of 150,580). It now counts logic
cells only (commit ``128d148``). Run by hand on the release run's final databases:

===================  ===========================  ======
database             SLVT of logic cells          share
===================  ===========================  ======
lane, 930 ps         150 of 46,416                0.3%
lane, 897 ps         172 of 46,428                0.4%
top, 930 ps          1,088 of 14,852              7.3%
top, 897 ps          1,178 of 14,855              7.9%
===================  ===========================  ======

All are under 28%. The self-test's bad input swapped a third of the LVT cells, which at the
top's placement now reads 27.3% and did not fail: it swaps half of the logic cells instead,
and both levels' self-tests then passed (54.2% at the top, 50.0% in the lane, each failing the
rule).

Against the stage-by-stage record
---------------------------------

Every figure of the four reports equals its row in ``runs/signoff.csv`` to the rounding of that
file: slack, power, IR drop, cells, areas and wire length. The rounds printed the same figures as
in ``runs/eco.rst`` and ``runs/silverfish_route.rst`` (top 930 ps ECO: -14.0 ps before round 1
at SS; 897 ps: -28.8 ps before round 1, +2.2 ps after round 2), and the ECO count found the same
34 and 106 instances. An earlier fresh-clone run of ``54c48f7``, cut off when its machine was
replaced, had written the lane's netlist, LEF and Liberty views byte for byte equal (sha256) to
those of record; this run's files were not compared by hash, since the record's build was on the
replaced machine.

Clock buffers that drive nothing
--------------------------------

A Tcl probe over the top's final databases (every buffer, inverter and clock gate whose name
holds ``clk``, counting the input pins and ports on its output net) found none that drives
nothing besides the tree builder's 184 dummy loads (``clkload*``, ``CTS-0207``), whose outputs
are open by design: 776 such cells in the base flow's result and 786 after the ECO rounds,
the same in both revisions. The three that the first flat timing run found
(``runs/flat_timing.rst``) are gone. The probe is not a committed check.

CI on the same machine
----------------------

``.ci/run`` from another fresh clone of ``a4c2b33``, with ``HOME`` an empty folder, passed all
8 steps in 430 s while the release run's lane flow ran beside it.

Hand-off views
--------------

``make handoff`` in the same checkout, after ``make signoff``, wrote the 44 files of both levels
and both revisions (``build/handoff/base`` and ``build/handoff/eco897``: netlist, SDC per mode,
GDS, LEF, and SPEF and Liberty for each of SS, TT and FF) in 530 s, ending without error.

A second CI run, from a fresh clone of ``ddd910b`` (this record's README changes and the new
SLVT count) with an empty ``HOME``, passed all 8 steps in 488 s while ``make handoff`` ran beside
it.

Release candidate 08ecfa5: make signoff from a fresh clone
----------------------------------------------------------

Commit ``08ecfa5`` (top 16: the tree stage of ``1f3bc81`` and the port windows of
``flow/common/eco.tcl``) was cloned afresh into ``/work/release`` with ``build/`` an empty link
to a cache folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` from 07:03, beside runs of
the top in the main checkout's own ``build/`` (so its step times are not those of a quiet
machine). Three earlier starts of the same run, on ``41ec806``, ``dfddd61`` and ``e34dfb2``, were
stopped within 30 minutes, during the lane's placement, each when a trial showed a fault in the
port windows (the last a crash, signal 11 in ``sta::Properties::getProperty``).

Steps and results, from ``build/signoff_times.txt`` and the step logs:

======================  =======  ======================================================================
step                    seconds  result
======================  =======  ======================================================================
lane-finish             3,309    pass
lane-abstract           372      pass
lane-eco                1,882    pass
lane-signoff            1,111    SIGNOFF PASS (lane)
lane-eco897             2,765    pass
lane-eco-signoff        1,174    SIGNOFF PASS (lane-eco)
top-finish              3,413    pass
top-eco                 3,567    pass; rounds ended at +1.1 ps setup (SS), +1.9 ps hold (FF) on views
top-signoff             3,175    **SIGNOFF FAIL (silverfish)**: 29 passed, record failed:
                                 ``cell_area_um2: 2349.1, recorded as 2275.9 (within 45.5)``
top-eco897              4,165    pass
eco-count-top           15       pass: 185 instances (1.27%) against 582
scan-shift              1,268    pass (930 ps databases)
scan-shift-eco897       1,223    pass
flat-timing             678      PASS
======================  =======  ======================================================================

In the failed top sign-off every check but the record passed, slack and clocks among them:
worst setup +1.1 ps at SS and worst hold +1.2 ps at FF (``report_checks`` files of the run),
port-register skew within 5% of the period at every corner. The cell area grew 3.2% over the
record of top 15 (the port windows' buffers and the clock balance stages), over the record's
2%. ``runs/signoff.csv`` now holds the figures of this run (``signoff run --record`` on size,
placement and routing, ``3be95f3``), so that a run of main is compared with them. The commit
cannot be tagged: its own copy of the file holds top 15's figures.

Flat timing at 930 ps, PASS in func and shift::

    slow func at 930 ps: setup 5.08 ps, hold 23.99 ps, crossing setup 5.20 ps
      (u_ingest.beat_data[59] -> u_lane7/vin_data_port_q[59]), crossing hold 40.68 ps
    fast func at 930 ps: setup 131.14 ps, hold 3.62 ps, crossing hold 14.15 ps
      (u_readout.img_done[5] -> u_lane5/img_done_port_q)
    steering skew by lane at most 22.8 ps (SS), 23.3 ps (FF); return skew at most 35.3 ps (SS),
      30.3 ps (FF); limit 46.50 ps

At 897 ps the top's sign-off timing reports (``silverfish-eco``, read while its DRC ran) give a
worst setup of +2.3 ps at SS and a worst hold of +1.4 ps at FF (``ing_data_q[1]``), shift mode
+7.6 ps of hold at FF.

The run ended at 11:59 (17,851 s). The last steps::

    top-eco-signoff        3,024 s  SIGNOFF FAIL (silverfish-eco): 30 passed, record failed:
                                    cell_area_um2: 2350.5, recorded as 2276.3 (within 45.5)
    flat-timing-eco897       661 s  PASS
    signoff: make signoff ended with an error (the two record checks)

Flat timing at 897 ps, PASS in func and shift::

    slow func at 897 ps: setup 3.93 ps, hold 20.17 ps, crossing setup 7.19 ps
      (u_ingest.beat_data[23] -> u_lane7/vin_data_port_q[23]), crossing hold 42.30 ps
    fast func at 897 ps: setup 121.72 ps, hold 3.62 ps, crossing hold 20.40 ps
      (u_readout.img_req[1] -> u_lane1/img_req_port_q)
    steering skew by lane at most 22.3 ps (SS), 23.3 ps (FF); return skew at most 35.4 ps (SS),
      30.8 ps (FF); limit 44.85 ps

``runs/release_candidate_08ecfa5.md`` holds the four reports' verdicts and figures, written by
``scripts/release_figures.py`` from that run's build. The silverfish-eco record was then renewed
in ``runs/signoff.csv`` the same way as the base's. The routed picture of this top is
``silverfish_top16_route.png``.

Hold buffers in that run's 930 ps top (instances named ``hold*`` or ``eco*_hold*``, counted on
its ``6_final.odb``): 2,728, against top 14's 2,569 and top 15's 1,946; the port windows' own
buffers (``eco*_window*``) are not among them. The 930 ps rounds put in 568, 401 and 95 delay
cells, most on paths launched by the lanes, which are held to 3 ps plus the lanes' larger hold
margin (46.9 ps) at every corner although that margin is 22.6 ps at FF; a target by corner was
not tried.

Release 1.1: make signoff of 230f02f from a fresh clone
-------------------------------------------------------

Commit ``230f02f`` (the flow of ``08ecfa5`` file for file, with ``runs/signoff.csv`` holding that
candidate's figures) was cloned afresh into an empty folder with ``build/`` an empty link to a
cache folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` from 14:19 to 19:15 (17,756 s,
4 h 56 min) on an otherwise quiet machine. ``runs/release.md`` gives its verdicts, figures and
step times (``scripts/release_figures.py``; release 1.0's is now ``runs/release_1.0.md``). The
commit is tagged ``release-1.1``. The run ended::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silverfish: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS silverfish-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 25 passed, 0 failed, 17756 s in all

Own checks in the run, from the step logs:

=========================  ===================================================================  ======
check                      figures                                                              result
=========================  ===================================================================  ======
four-state                 RTL of both levels                                                   pass
floorplan, scan, SLVT      SLVT: lane placed 0.0%, top placed 8.9%, top 897 ps final 11.5%      pass
macro power                19.656 mW for the nine SRAMs, both lane revisions                    pass
ECO instance count         897 ps rounds: lane 34 (0.07%), top 185 (1.27%) against 582          pass
scan shift                 lane and top, 930 ps (1,175 s) and 897 ps (1,068 s)                  pass
flat timing, 930 ps        setup +5.08 ps SS, hold +3.62 ps FF; crossing +5.20 / +14.15 ps;     pass
                           steering / return skew by lane at most 23.3 / 35.3 ps
flat timing, 897 ps        setup +3.93 ps SS, hold +3.62 ps FF; crossing +7.19 / +20.40 ps;     pass
                           steering / return skew by lane at most 23.3 / 35.4 ps
=========================  ===================================================================  ======

The top's 930 ps rounds ended as the candidate's did (``FLW-0951``: +1.1 ps setup at SS, +1.9 ps
hold at FF on the views; round 4 put 95 delay cells at hold endpoints and kept 2 port windows).
Every verdict and figure of the four reports, the flat timing lines and the ECO counts equal
those of the candidate run of ``08ecfa5`` above; only the step times differ (``diff`` of the two
``release_figures.py`` outputs) and the two tops now pass the record check, since
``runs/signoff.csv`` holds the candidate's cell area and wire length. The worst sign-off slack is
+1.1 ps setup and +1.2 ps hold at 930 ps, +2.4 ps and +1.4 ps at 897 ps.
