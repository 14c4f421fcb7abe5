Scan shift simulation
=====================

``scripts/scan_shift/scan_shift.py`` writes the gate netlist of a level from its database,
traces every chain from its ``scan_out`` back to its ``scan_in`` (scan flops, inverters and
buffers, and at the top through the lane instances), and shifts a pattern through every chain
in Icarus with the kit's cell models, with ``scan_en`` and ``test_mode`` at 1 and both resets
asserted. Each output must equal the input delayed by the traced length, inverted where the
chain has an odd number of inversions (ASAP7's scan flops have only an inverted output).

==============  ====================================================  ======  ==========
run             chains (length, parity, clock)                        result  wall time
==============  ====================================================  ======  ==========
lane, 3_place   0: 878 even, 1 to 3: 879 odd, all on clk              pass    135 s
lane, 6_final   the same                                              pass    164 s
self-test       one flop of lane chain 1 cut off, top scan_in 0 and   pass    247 s
                1 swapped at ``u_lane0``
top, 3_place    0 to 31 through the lanes (chain c of lane l is bit   pass    2,137 s
                4l + c), 32: 1,349 odd on clk, 33: 1,348 even on
                clk, 34: 101 odd on pclk
==============  ====================================================  ======  ==========

The lane has 3,515 scan flops and the top 2,798 of its own. The lane runs were on the routed
lane of ``runs/lane_route.rst`` run 1 and the placed lane of ``runs/lane_place.rst``, the top
run on run 4 of ``runs/silverfish_place.rst``.

Limits of the check:

- The simulation has no timing. The run-time model copies add 100 ps to every flop output, so
  that a zero-delay clock tree cannot race data through two flops on one edge, and leave out
  the models' timing checks. Shift-mode setup and hold are left to static timing.
- The SRAM macros are stubs, and the shift is tested with the resets asserted only.
- The broken top copy is traced but not simulated, because a top simulation takes most of an
  hour.
- The expected lengths come from the netlist itself, so a rewiring that keeps every chain
  whole but moves flops between chains would pass. The trace's start-port and coverage rules
  guard against part of that.
- Both final netlists have been run (below); the self-test's broken top copy is still traced
  only.

Final netlists
--------------

``make scan-shift SCAN_SHIFT_STAGE=6_final`` ran on the lane's run 3 and the top's pass 1::

    trace: lane has 4 chains and 3512 scan flops of its own
    simulation: 942 cycles, compile 7 s, run 104 s, peak memory 505 MB
    scan shift lane at 6_final: PASS (118 s)
    trace: silverfish has 35 chains and 2798 scan flops of its own
    simulation: 1413 cycles, compile 45 s, run 1870 s, peak memory 3613 MB
    scan shift top at 6_final: PASS (1923 s)

Every chain of both levels shifted, the lane's four of 878 flops each, and at the top the 32
lane chains through the eight instances and the top's own three (1,349 and 1,348 flops on clk, 101 on pclk).

ECO databases
-------------

``make scan-shift-lane SCAN_SHIFT_STAGE=6_final SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco``
passed on the lane of record in 66 s, and ``make scan-shift-top`` with the same stage and
``SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco`` passed on top 12 after its
ECO rounds in 1,111 s (35 chains, 2,798 scan flops of the top's own, the last chain on pclk),
so the ECO rounds kept every chain and its order.

Top 14 and the 897 ps revision
------------------------------

The same targets on top 14 after its four ECO rounds
(``SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco``, with the 930 ps lane)::

    trace: silverfish has 35 chains and 2798 scan flops of its own
    scan shift top at 6_final: PASS (1098 s)

and on the 897 ps lane (``SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco897``)::

    scan shift lane at 6_final: PASS (58 s)

and on the top after its 897 ps rounds with that lane
(``SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco897``)::

    scan shift top at 6_final: PASS (1091 s)

The clock balance's delay stages and the 897 ps rounds left every chain and its order as they
were.
