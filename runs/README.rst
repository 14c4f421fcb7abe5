Runs
====

One row for each run of the flow that decided something. WNS and TNS are setup at the slow
corner, hold the worst hold slack at the fast corner, each in ps at 930 ps. Before the clock
tree the clocks are ideal and the wires estimated. After the clock tree the figures are the
flow's repair results, and for a routed run sign-off's. Area is the standard-cell and macro area of
the level, the lanes counted as macros at the top. The records beside this file describe each
run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area, um2
     - record
   * - lane 1
     - 26ca792
     - detailed placement
     - +33.8
     - 0
     - -14.8
     - not routed
     - not run
     - 11,455
     - ``lane_place.rst``
   * - top 1
     - 26ca792
     - detailed placement
     - -83.8
     - -2,316
     - -9.3
     - not routed
     - not run
     - 185,802
     - ``silverfish_place.rst``
   * - top 2
     - working tree
     - detailed placement
     - -17.8
     - -1,413
     - -6.8
     - not routed
     - not run
     - 185,799
     - ``silverfish_place.rst``
   * - top 3
     - working tree
     - detailed placement
     - +55.1
     - 0
     - -6.8
     - not routed
     - not run
     - 185,816
     - ``silverfish_place.rst``
   * - top 4
     - ae6318a
     - detailed placement
     - +55.0
     - 0
     - -6.2
     - not routed
     - not run
     - 185,784
     - ``silverfish_place.rst``
   * - lane 2
     - 7e4029f
     - GDS, sign-off run
     - -1.6
     - -22.1
     - -8.6
     - 0
     - 0
     - 22,966 die
     - ``lane_route.rst``
   * - top 5
     - 7e4029f
     - global route, stopped
     - +2.9
     - not read
     - -103.5
     - 27 edges
     - not run
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 6
     - 518ece9
     - global route
     - +6.1
     - not read
     - -34.8
     - 0
     - not run
     - 225,650 die
     - ``silverfish_route.rst``
   * - lane 3
     - 45382d9
     - GDS, sign-off run
     - -0.3
     - -0.3
     - -7.4
     - 0
     - 0
     - 22,966 die
     - ``lane_route.rst``
   * - top 7
     - b60ca98
     - GDS, sign-off run
     - -330.5
     - -23,870
     - -79.7
     - 0
     - 0
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 8
     - 463669f
     - global route, stopped
     - -491.0
     - -42,645
     - -672.0
     - 0
     - not run
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 9, 10
     - b17c21d to 9bdf1ac
     - GDS, partial sign-off (top 10)
     - -8.5
     - not read
     - -20
     - 0
     - not run
     - 225,650 die
     - ``silverfish_route.rst``
   * - lane 4
     - f13283f
     - GDS (run 3 rebuilt on 8 threads)
     - -0.3
     - -0.3
     - -6.6
     - 0
     - 0
     - 22,966 die
     - ``lane_route.rst``
   * - lane 4 ECO
     - cd44f1b
     - three ECO rounds, GDS, sign-off PASS
     - +4.2
     - 0
     - +1.0
     - 0
     - 0
     - 22,966 die
     - ``lane_route.rst``
   * - top 11
     - f13283f
     - GDS, ECO round 1, sign-off
     - -36.1 (flow), pass after ECO
     - -633 (flow)
     - pass after ECO
     - 0
     - not run
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 12
     - bb675c5
     - GDS, three ECO rounds, sign-off
     - -51.2 (flow), pass after ECO
     - -903 (flow), 0 after ECO
     - -0.96 (FF) after ECO
     - 0
     - not read
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 13
     - 776d1c4
     - GDS, three ECO rounds, sign-off (DRC not finished)
     - -39.2 (flow), pass after ECO
     - -167 (flow), 0 after ECO
     - -3.77 (FF) after ECO
     - 0
     - not finished
     - 225,650 die
     - ``silverfish_route.rst``
   * - top 14
     - 8efeb53, c487c6c
     - GDS, clock balance and three ECO rounds, sign-off PASS
     - -14.0 (before ECO), +3.1
     - 0
     - +3.4 (FF)
     - 0
     - pass
     - 225,650 die
     - ``silverfish_route.rst``
   * - lane 4 ECO 897
     - 18c6d48
     - three ECO rounds at 897 ps, sign-off PASS (lane-eco)
     - -27.0 before, +2.2 (897 ps)
     - 0
     - +1.4
     - 0
     - pass
     - 22,966 die
     - ``eco.rst``
   * - top 14 ECO 897
     - 6bb4e74
     - three ECO rounds at 897 ps, sign-off PASS (silverfish-eco)
     - -28.8 before, +4.1 (897 ps)
     - 0
     - +1.6 (FF)
     - 0
     - pass
     - 225,650 die
     - ``eco.rst``
   * - top 14 tree study
     - 09d5a1d
     - clock tree stage only (return gates: clustering, run buffers); return registers' arrivals spread 89.7 to 47.9 ps at SS on estimated wires
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 225,650 die
     - ``flat_timing.rst``
   * - release 1.0
     - a4c2b33
     - make signoff from a fresh clone, both levels and revisions to GDS, four sign-off runs PASS with --release; flat timing fails
     - +3.1 (top), +4.2 (lane); +4.1 and +2.2 at 897 ps
     - 0
     - +3.4 (top), +1.0 (lane); +1.6 and +1.4 at 897 ps
     - 0
     - pass
     - 225,649 die
     - ``release.rst``
   * - top 15 tree, fence
     - 446e908
     - clock tree stage only, return gates fenced, release 1.0 views; return skew by lane 19.3 to 39.3 ps (SS), steering up to 49.5 ps (FF), east lane taps 24 ps early
     - dry run
     - dry run
     - dry run
     - not routed
     - not routed
     - 225,649 die
     - ``flat_timing.rst``
   * - top 15 tree, balanced
     - a4b738f
     - clock tree stage only, new views, lanes' halves buffered alike, stage trim; return skew 13.3 to 43.7 ps (SS), steering 42.2 to 45.0 ps (FF)
     - dry run
     - dry run
     - dry run
     - not routed
     - not routed
     - 225,649 die
     - ``flat_timing.rst``
   * - top 15 930
     - a4b738f
     - routed, four ECO rounds at 930 ps; flat timing -5.6 ps hold at FF, skews by lane at most 31.5 ps; sign-off fails hold at FF and port-register skew
     - -0.12 (flat), +2.1 (rounds)
     - -0.12 (flat)
     - -5.9 (sign-off, FF)
     - 0
     - 0 (route)
     - 225,649 die
     - ``flat_timing.rst``
   * - top 15 897
     - a4b738f
     - four ECO rounds at 897 ps on top 15 930, tree frozen; flat timing -5.5 ps hold at FF, skews by lane at most 30.4 ps; 62 instances touched
     - -0.35 (flat), +2.0 (rounds)
     - -0.54 (flat)
     - -5.5 (flat, FF)
     - 0
     - not run
     - 225,649 die
     - ``flat_timing.rst``
   * - top 15 930 trial
     - 2289645
     - 930 ps ECO rounds again on top 15's base with the hold search from the lanes, in a variant of their own; flat timing PASS in func mode, skews by lane at most 31.1 ps; shift, 897 ps and sign-off not run
     - +0.26 (flat), +0.9 (rounds)
     - 0 (flat)
     - +2.34 (flat, FF)
     - 0
     - not run
     - 225,649 die
     - ``flat_timing.rst``
   * - top 16 930 preview
     - 08ecfa5 (round 2 at c9b58f4)
     - new tree stage (leaf-copy tuning), routed, four ECO rounds at 930 ps with port windows, in ``build/`` beside the release run; flat timing PASS both modes, skews by lane at most 35.0 ps; sign-off slack and clocks PASS (port-register skew within limit)
     - +2.7 (sign-off), +2.97 (flat)
     - 0
     - +2.2 (sign-off, FF), +3.62 (flat, FF)
     - 0
     - not run
     - 225,649 die
     - ``flat_timing.rst``
   * - top 16 897 preview
     - 08ecfa5
     - four ECO rounds at 897 ps on the 930 ps preview; flat timing PASS both modes; sign-off clocks PASS, slack FAIL: hold -1.5 ps at FF on ``ing_data_q[7]``; 205 instances touched (1.41%)
     - +1.3 (sign-off), +3.93 (flat)
     - 0
     - -1.5 (sign-off, FF), +1.02 (flat, FF)
     - 0
     - not run
     - 225,649 die
     - ``flat_timing.rst``
   * - release candidate 08ecfa5
     - 08ecfa5
     - make signoff --release from a fresh clone, both levels and revisions to GDS (4 h 58 min beside other runs); lane and lane-eco PASS, silverfish and silverfish-eco FAIL on the record check only (cell area +3.2% and +3.3%); flat timing PASS at 930 and 897 ps; scan shift and ECO count pass
     - +1.1 (top), +2.4 at 897 ps; flat +5.08 and +3.93
     - 0
     - +1.2 (top, FF), +1.4 at 897 ps; flat +3.62 and +3.62
     - 0
     - pass
     - 225,649 die
     - ``release.rst``
   * - release 1.1
     - 230f02f
     - make signoff --release from a fresh clone, both levels and revisions to GDS (4 h 56 min, quiet machine); SIGNOFF PASS on lane, silverfish, lane-eco and silverfish-eco; every own check passes, flat timing at 930 and 897 ps among them; tagged release-1.1
     - +1.1 (top), +2.4 at 897 ps; flat +5.08 and +3.93
     - 0
     - +1.2 (top, FF), +1.4 at 897 ps; flat +3.62 and +3.62
     - 0
     - pass
     - 225,649 die
     - ``release.rst``
   * - lane 860 trial
     - e31a07d
     - five ECO rounds at 860 ps on release 1.1's 930 ps lane; sign-off slack, clocks and electrical PASS at 860 ps; 118 instances touched (0.25%)
     - +2.4 (sign-off, 860 ps)
     - 0
     - +0.5 (sign-off, FF)
     - 0
     - not run
     - 22,966 die
     - ``grade_860.rst``
   * - top 860 trial
     - e31a07d
     - ECO rounds at 860 ps on release 1.1's 930 ps top; round 2 stopped with RSZ-0074, round 1 taken to GDS; sign-off slack FAIL (configuration answer -33.5 ps, beat bus -22.2 ps, ingest window -16.8 ps at SS), clocks and electrical PASS; flat timing FAIL
     - -33.5 (sign-off, 860 ps), -33.49 (flat)
     - -187
     - -6.3 (sign-off, FF shift), -5.08 (flat)
     - 0
     - not run
     - 225,649 die
     - ``grade_860.rst``
   * - top 17 (new base)
     - caf0a9d
     - new top base for the 860 ps grade: fences for the input, steering and answer registers, scan chains by clock gate; first global route 115 overflows (GRT-0116), then 0 with M6 and M7 at 15%; routed clean; 930 ps rounds with the two-corner clock balance; 891 hold buffers
     - +2.5 (930 ps rounds' views)
     - 0
     - +3.1 (930 ps rounds' views, FF)
     - 0
     - 0
     - 225,649 die
     - ``grade_860.rst``
   * - top 17 860 ps
     - caf0a9d
     - four ECO rounds at 860 ps on the new base's 930 ps closure, with the 860 ps lane; sign-off slack open (hold -1.0 ps scan_in[33], removal -6.9 ps rst_n at FF), clocks and electrical PASS; flat timing FAIL (setup -2.48 ps at the ingest inputs); 276 instances touched (2.14%)
     - +1.5 (sign-off, 860 ps), -2.48 (flat)
     - 0
     - -6.9 (sign-off removal, FF shift), -0.96 (flat)
     - 0
     - not run
     - 225,649 die
     - ``grade_860.rst``
   * - top 17 860 ps, two more rounds
     - e0d4eb6
     - scratch rounds 5 and 6 on the 860 ps result above, port paths judged at the references; sign-off slack, clocks and electrical PASS; flat timing PASS; not a result of record
     - +2.1 (sign-off, 860 ps), +1.38 (flat)
     - 0
     - +2.6 (sign-off), +2.72 (flat)
     - 0
     - not run
     - 225,649 die
     - ``grade_860.rst``
   * - lane 860, whole sign-off
     - e0d4eb6
     - ``signoff run signoff/lane-eco860.toml --record`` on the 860 ps lane of the trial (its rounds unchanged): SIGNOFF PASS, 29 passed
     - +2.4 (sign-off, 860 ps)
     - 0
     - +0.5 (sign-off)
     - 0
     - pass
     - 22,966 die
     - ``grade_860.rst``
   * - top 18 930 ps closure
     - e0d4eb6
     - new base's 930 ps rounds again, port paths judged at the references, input registers to SLVT; whole sign-off 27 passed, crossings (32 lane scan inputs made asynchronous by the first func exception) and a stale pending row failed, both passing after the fix; flat timing FAIL by 1.33 ps (flat reference a FIFO register); 896 hold buffers
     - +2.1 (sign-off)
     - 0
     - +3.2 (sign-off), +3.39 (flat)
     - 0
     - pass
     - 225,649 die
     - ``grade_860.rst``
   * - top 18 897 ps
     - e0d4eb6
     - four 897 ps rounds on top 18; ``signoff run signoff/silverfish-eco.toml --record``: SIGNOFF PASS, 30 passed; flat timing PASS; 183 instances touched (1.41%)
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 0
     - pass
     - 225,649 die
     - ``grade_860.rst``
   * - top 18 860 ps, attempt 2
     - e0d4eb6
     - four 860 ps rounds on top 18; sign-off slack FAIL (setup -4.9 ps at ing_data[14], hold -2.0 ps at ing_valid), clocks, electrical, frozen PASS
     - -4.9 (sign-off, 860 ps)
     - 
     - -2.0 (sign-off)
     - 0
     - not run
     - 225,649 die
     - ``grade_860.rst``
   * - top 18 860 ps, attempt 3
     - 99c0db6
     - four 860 ps rounds on top 18 with window size steps and path cells to SLVT; sign-off slack, clocks, electrical, frozen PASS; flat timing PASS; ECO count FAIL (780 instances, 6.01%, budget 519)
     - +3.1 (sign-off, 860 ps), +2.93 (flat)
     - 0
     - +1.7 (sign-off), +3.39 (flat)
     - 0
     - not run
     - 225,649 die
     - ``grade_860.rst``
   * - lane, mended RTL's run
     - 89c3c61
     - lane RTL unchanged; ``make signoff`` from an empty build: lane and 897 ps lane whole sign-off SIGNOFF PASS, figures equal to release 1.1's
     - +4.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - pass
     - 22,966 die
     - ``apb_reset_cut.rst``
   * - top 19 930 ps
     - 89c3c61
     - mended APB bridge, same flow as top 18; global route 0 overflow after 30 extra iterations; four rounds from -37.3 ps; whole sign-off 29 passed, record FAIL (area and wire length of the earlier RTL), passing after renewal, then whole sign-off SIGNOFF PASS (30 passed) with the bench of 5789f07; flat timing PASS; scan shift PASS; 984 hold buffers
     - +4.95 (sign-off), +5.99 (flat)
     - 0
     - +3.69 (sign-off), +3.03 (flat)
     - 0
     - pass
     - 225,649 die
     - ``apb_reset_cut.rst``
   * - top 19 897 ps
     - 89c3c61
     - two 897 ps rounds on top 19, the third finding nothing to repair; whole sign-off 30 passed, record FAIL as at 930 ps, passing after renewal, then whole sign-off SIGNOFF PASS (31 passed); flat timing PASS; scan shift PASS; 52 instances touched (0.39%)
     - +2.30 (sign-off), +3.93 (flat)
     - 0
     - +3.55 (sign-off), +0.88 (flat)
     - 0
     - pass
     - 225,649 die
     - ``apb_reset_cut.rst``
